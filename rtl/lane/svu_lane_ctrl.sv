// Lane pass control

module svu_lane_ctrl #(
  parameter int NUM_PE = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Control and status ports
  input  logic                   ctl_start,
  input  logic [2:0]             ctl_op,
  input  logic [3:0]             ctl_t0,
  input  logic [3:0]             ctl_t1,
  input  logic                   ctl_ls_slot,
  input  logic                   ctl_side,
  input  logic                   ctl_hold,
  input  logic                   ctl_abort,
  output logic                   sts_idle,
  output logic                   sts_done,

  // Lane reset and pass setup
  output logic                   reset,
  output logic                   pass_start,
  output logic [2:0]             pass_op,
  output logic [3:0]             target0,
  output logic [3:0]             target1,
  output logic                   side,
  output logic                   load_mode,
  output logic                   tile_mode,
  output logic                   split_mode,
  output logic                   quad_mode,
  output logic                   send_mode,

  // Status of the word paths
  input  logic                   word_in_valid,
  input  logic                   word_valid,
  input  logic                   word_last,

  // Bank requests, one cycle ahead of the pins
  output logic                   read_request,
  output logic [1:0]             read_step,
  output logic [1:0]             read_slot,
  output logic                   read_half,
  output logic                   read_advance,
  output logic                   read_last,
  output logic                   write_request,
  output logic [1:0]             write_step,
  output logic                   write_advance,
  output logic                   write_received,
  output logic                   send_result,

  // MAC issue, one register per PE
  output logic [NUM_PE-1:0]      issue_valid,
  output logic [NUM_PE-1:0]      issue_first,
  output logic [NUM_PE-1:0]      issue_last,
  output logic [NUM_PE-1:0][1:0] issue_row,
  output logic [NUM_PE-1:0]      issue_partner,
  output logic [NUM_PE-1:0]      issue_half,
  output logic [NUM_PE-1:0][1:0] issue_index,
  output logic [NUM_PE-1:0][3:0] issue_coefficient
);

  localparam logic [2:0] OpLoad = 3'd0;
  localparam logic [2:0] OpGate = 3'd1;
  localparam logic [2:0] OpSplit = 3'd2;
  localparam logic [2:0] OpExchange = 3'd3;
  localparam logic [2:0] OpStore = 3'd4;
  localparam logic [2:0] OpQuad = 3'd5;

  // Slot timing, counted from the first read request of a pass. The MACs of a tile start nine cycles after
  // its first read, when its partner words have arrived, and its results are written in the last four cycles
  // of a later slot, after both PEs have finished it.
  localparam int SlotCycles = 16 / NUM_PE;
  localparam int SlotBits = $clog2(SlotCycles);
  localparam int JobsPerPe = 4 / NUM_PE;
  localparam int WriteSlots = (NUM_PE == 2) ? 2 : 1;
  localparam int WriteOffset = WriteSlots * SlotCycles + SlotCycles - 4;
  localparam int MacOffset = 8;
  localparam int ExchangeDelay = 7;
  localparam int CountBits = 14;
  localparam int TileBits = SlotBits + 8;
  localparam logic [CountBits-1:0] LastTileWrite = CountBits'(255 * SlotCycles + 3);

  // A QUAD slot reads the three words that it sends first and its own last, so its MACs start a cycle
  // earlier. Its writes start with the first row received from another lane, 21 cycles after the first
  // read, and each row leaves on wout_ four cycles before the partner writes it.
  localparam int QuadMacOffset = 7;
  localparam int QuadWriteOffset = 21;
  localparam int QuadSendLead = 4;
  localparam logic [CountBits-1:0] LastQuadWrite = CountBits'(2047);
  localparam logic signed [CountBits-1:0] FirstSend = -CountBits'(QuadSendLead);
  localparam logic signed [CountBits-1:0] LastSend = LastQuadWrite - CountBits'(QuadSendLead);

  // Lane reset register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Port registers
  logic       start_q;
  logic       hold_q;
  logic       abort_q;
  logic       ls_slot_q;

  // Port registers carry no reset, so that the lane acts on any input that is on the pins with rst_n at 1
  always_ff @(posedge clk) begin
    start_q <= ctl_start;
    hold_q <= ctl_hold;
    abort_q <= ctl_abort;
    pass_op <= ctl_op;
    target0 <= ctl_t0;
    target1 <= ctl_t1;
    ls_slot_q <= ctl_ls_slot;
    side <= ctl_side;
  end

  // Start a pass of a known kind when idle
  logic running;
  logic known_op;

  // The QUAD schedule and the crossbar's phase table assume 8-cycle slots
  assign known_op = ~pass_op[2] | (pass_op[1:0] == 2'd0) | ((NUM_PE == 2) && (pass_op[1:0] == 2'd1));
  assign pass_start = start_q & ~running & known_op;

  // Pass kind
  logic exchange_mode;
  logic store_mode;
  logic split_side;
  logic split_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_mode <= 1'b0;
      tile_mode <= 1'b0;
      split_mode <= 1'b0;
      exchange_mode <= 1'b0;
      quad_mode <= 1'b0;
      store_mode <= 1'b0;
    end else if (pass_start) begin
      load_mode <= pass_op == OpLoad;
      tile_mode <= pass_op == OpGate || pass_op == OpSplit;
      split_mode <= pass_op == OpSplit;
      exchange_mode <= pass_op == OpExchange;
      quad_mode <= pass_op == OpQuad;
      store_mode <= pass_op == OpStore;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      split_side <= side;
      split_slot <= ls_slot_q;
    end
  end

  assign send_mode = split_mode | exchange_mode | quad_mode | store_mode;

  // Quad position, bit 0 from the first target and bit 1 from the second
  logic [1:0] position;

  assign position = {split_slot, split_side};

  // Pass counters
  logic [CountBits-1:0] pass_count;
  logic [CountBits-1:0] mac_count;
  logic [CountBits-1:0] write_count;
  logic                 slot_mode;

  assign slot_mode = tile_mode | quad_mode;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_count <= '0;
      if (pass_op == OpQuad) begin
        mac_count <= -CountBits'(QuadMacOffset);
      end else begin
        mac_count <= -CountBits'(MacOffset);
      end
      if (pass_op == OpExchange) begin
        write_count <= -CountBits'(ExchangeDelay);
      end else if (pass_op == OpQuad) begin
        write_count <= -CountBits'(QuadWriteOffset);
      end else begin
        write_count <= -CountBits'(WriteOffset);
      end
    end else if (running) begin
      if (slot_mode || exchange_mode) begin
        pass_count <= pass_count + 1'b1;
        mac_count <= mac_count + 1'b1;
        write_count <= write_count + 1'b1;
      end else if (read_request || write_request) begin
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  // Read requests
  logic tile_read;
  logic exchange_read;
  logic store_read;

  assign tile_read = slot_mode && pass_count[CountBits-1:TileBits] == '0 && pass_count[SlotBits-1:2] == '0;
  assign exchange_read = exchange_mode && pass_count[CountBits-1:9] == '0;
  assign store_read = store_mode && pass_count[CountBits-1:10] == '0 && !hold_q;

  assign read_request = running && (tile_read || exchange_read || store_read);
  assign read_step = pass_count[1:0];
  assign read_half = pass_count[SlotBits];
  assign read_advance = read_request && (!slot_mode || read_step == 2'd3);
  assign read_last = pass_count[9:0] == 10'd1023;

  // Read the words for positions p xor 1, 2 and 3, then the lane's own
  assign read_slot = quad_mode ? position ^ (read_step + 2'd1) : read_step;

  // Write requests
  logic       tile_write;
  logic       quad_write;
  logic       exchange_write;
  logic       load_write;
  logic       final_write;
  logic [1:0] write_slot;
  logic [2:0] quad_phase;
  logic [1:0] quad_distance;

  assign tile_write = tile_mode && write_count[CountBits-1:TileBits] == '0 && write_count[SlotBits-1:2] == '0;
  assign exchange_write = exchange_mode && write_count[CountBits-1:9] == '0;
  assign load_write = load_mode && pass_count[CountBits-1:10] == '0 && word_in_valid;

  // QUAD writes: rows from positions p xor 1 and p xor 2, the own row, then the row from p xor 3 four
  // phases later. Phases 3 to 5 load the rows for p xor 3, p xor 1 and p xor 2 into wout_.
  assign quad_phase = write_count[2:0];
  assign quad_write = quad_mode && write_count[CountBits-1:TileBits] == '0 &&
                      (quad_phase[2:1] == 2'd0 || quad_phase == 3'd2 || quad_phase == 3'd7);

  always_comb begin
    case (quad_phase)
      3'd0: quad_distance = 2'd1;
      3'd1: quad_distance = 2'd2;
      3'd3: quad_distance = 2'd3;
      3'd4: quad_distance = 2'd1;
      3'd5: quad_distance = 2'd2;
      3'd7: quad_distance = 2'd3;
      default: quad_distance = 2'd0;
    endcase
  end

  // Write results in the order 0, 2, 1, 3, so that each is in the result buffer in time for both PE counts
  assign write_slot = write_count[1:0];
  assign write_request = running && (tile_write || quad_write || exchange_write || load_write);
  assign write_step = quad_mode ? position ^ quad_distance :
                      tile_mode ? {write_slot[0], write_slot[1]} : 2'd0;
  assign write_advance = write_request && (quad_mode ? quad_phase == 3'd7 : (!tile_mode || write_slot == 2'd3));
  assign write_received = exchange_mode || (quad_mode && quad_phase != 3'd2);

  assign final_write = tile_mode ? write_count == LastTileWrite :
                       quad_mode ? write_count == LastQuadWrite :
                       exchange_mode ? write_count == CountBits'(511) :
                       pass_count[9:0] == 10'd1023;

  // Send result rows
  logic send_window;

  assign send_window = $signed(write_count) >= FirstSend && $signed(write_count) <= LastSend;
  assign send_result = running && quad_mode && send_window && quad_phase >= 3'd3 && quad_phase <= 3'd5;

  // End of pass
  logic write_finish;
  logic done_event;

  always_ff @(posedge clk) begin
    if (reset || abort_q) begin
      write_finish <= 1'b0;
    end else begin
      write_finish <= write_request && final_write;
    end
  end

  assign done_event = write_finish || (store_mode && word_valid && word_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      sts_idle <= 1'b1;
      sts_done <= 1'b0;
    end else begin
      sts_done <= running && !abort_q && done_event;
      if (pass_start) begin
        running <= 1'b1;
        sts_idle <= 1'b0;
      end else if (abort_q || done_event) begin
        running <= 1'b0;
        sts_idle <= 1'b1;
      end
    end
  end

  // MAC schedule of the tile being computed
  logic                    mac_active;
  logic [SlotBits-1:0]     mac_phase;
  logic [1:0]              mac_step;
  logic [SlotBits-3:0]     mac_job;

  assign mac_active = running && slot_mode && mac_count[CountBits-1:TileBits] == '0;
  assign mac_phase = mac_count[SlotBits-1:0];
  assign mac_step = mac_phase[1:0];
  assign mac_job = mac_phase[SlotBits-1:2];

  logic [NUM_PE-1:0]      next_valid;
  logic [NUM_PE-1:0][1:0] next_row;
  logic [NUM_PE-1:0]      next_partner;
  logic [NUM_PE-1:0][1:0] next_index;
  logic [NUM_PE-1:0][3:0] next_coefficient;

  logic       lane_bit;

  assign lane_bit = mac_step[1] ^ split_side;

  // In a split pass, job {tile, row bit} takes two own words and then the two partner words of its tile.
  // In a QUAD pass, MAC step d takes the component of position p xor d, and the first jobs of both PEs
  // compute the rows for positions p xor 1 and p xor 2, which leave first.
  for (genvar p = 0; p < NUM_PE; p++) begin : g_issue
    logic [1:0] job;
    logic [1:0] row;
    logic [1:0] column;
    logic [1:0] quad_row;

    assign job = 2'(p * JobsPerPe) + 2'(mac_job);
    assign quad_row = position ^ ({job[0], job[1]} + 2'd1);
    assign row = quad_mode ? quad_row :
                 !split_mode ? job : (split_slot ? {split_side, job[0]} : {job[0], split_side});
    assign column = quad_mode ? position ^ mac_step :
                    !split_mode ? mac_step : (split_slot ? {lane_bit, mac_step[0]} : {mac_step[0], lane_bit});
    assign next_valid[p] = mac_active;
    assign next_row[p] = quad_mode ? quad_row : job;
    assign next_partner[p] = quad_mode ? mac_step != 2'd0 : split_mode & mac_step[1];
    assign next_index[p] = quad_mode ? mac_step - 2'd1 : split_mode ? {job[1], mac_step[0]} : mac_step;
    assign next_coefficient[p] = {row, column};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PE; p++) begin
      issue_first[p] <= mac_step == 2'd0;
      issue_last[p] <= mac_step == 2'd3;
      issue_half[p] <= mac_count[SlotBits];
    end
    issue_row <= next_row;
    issue_partner <= next_partner;
    issue_index <= next_index;
    issue_coefficient <= next_coefficient;
  end

endmodule
