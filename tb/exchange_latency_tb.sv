// Exchange latency testbench

`timescale 1ns/1ps

// Bank pin monitor
module exchange_bank_probe #(
  parameter int LANE = 0,
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic [31:0] cycle,
  input  logic        active,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] read_cycle;
  logic [7:0]  read_address;

  // Report each access of an exchange pass, a read once its data is on the macro output
  initial read_pending = 1'b0;

  always @(negedge clk) begin
    if (read_pending) begin
      $display("R %0d %0d %0d %0d %08h", read_cycle, LANE, BANK, read_address, read_data);
      read_pending = 1'b0;
    end
    if (active && enable === 1'b1 && write === 1'b1) begin
      $display("W %0d %0d %0d %0d %08h", cycle + 1, LANE, BANK, address, write_data);
    end
    if (active && enable === 1'b1 && write === 1'b0) begin
      read_pending = 1'b1;
      read_cycle = cycle + 1;
      read_address = address;
    end
  end

endmodule

// Lane word port monitor
module exchange_port_probe #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [31:0] cycle,
  input  logic        active,
  input  logic        wout_valid,
  input  logic [31:0] wout_data,
  input  logic        win_valid,
  input  logic [31:0] win_data
);

  // Report each word on the lane pins, in the cycle whose rising edge registers it
  always @(negedge clk) begin
    if (active && wout_valid === 1'b1) $display("O %0d %0d %08h", cycle + 1, LANE, wout_data);
    if (active && win_valid === 1'b1) $display("I %0d %0d %08h", cycle + 1, LANE, win_data);
  end

endmodule

module exchange_latency_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int  LANES = 8;
  localparam int  WORDS = 1024;
  localparam int  GATES = 3;
  localparam int  BEATS = 1 + WORDS + 3 * GATES;
  localparam int  CYCLE_LIMIT = 40000;
  localparam logic [2:0] OP_QUAD = 3'd5;

  logic         clk;
  logic         rst_n;
  logic         ld_valid;
  logic         ld_last;
  logic [255:0] ld_data;
  logic         ld_ready;
  logic         st_valid;
  logic         st_last;
  logic [255:0] st_data;
  logic         stat_valid;
  logic [7:0]   stat_data;
  logic [15:0]  scan_out;

  svu_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_valid   (ld_valid),
    .ld_last    (ld_last),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .st_valid   (st_valid),
    .st_last    (st_last),
    .st_data    (st_data),
    .st_ready   (1'b1),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Gates on the three pairs of lane-select bits, which between them use six of the seven lane masks
  logic [3:0] gate_t0 [GATES];
  logic [3:0] gate_t1 [GATES];

  initial begin
    gate_t0[0] = 4'd0;
    gate_t1[0] = 4'd1;
    gate_t0[1] = 4'd1;
    gate_t1[1] = 4'd2;
    gate_t0[2] = 4'd2;
    gate_t1[2] = 4'd0;
  end

  // Lane pins and exchange windows
  logic [31:0]      cycle;
  logic [LANES-1:0] active;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0][2:0] lane_op;
  logic [LANES-1:0][3:0] lane_t0;
  logic [LANES-1:0] lane_side;
  logic [LANES-1:0] lane_ls_slot;

  `define EXCHANGE_LANE(L) \
    assign lane_start[L] = dut.u_lane``L.ctl_start; \
    assign lane_op[L] = dut.u_lane``L.ctl_op; \
    assign lane_t0[L] = dut.u_lane``L.ctl_t0; \
    assign lane_side[L] = dut.u_lane``L.ctl_side; \
    assign lane_ls_slot[L] = dut.u_lane``L.ctl_ls_slot; \
    exchange_port_probe #(.LANE(L)) u_port``L ( \
      .clk        (clk), \
      .cycle      (cycle), \
      .active     (active[L]), \
      .wout_valid (dut.u_lane``L.wout_valid), \
      .wout_data  (dut.u_lane``L.wout_data), \
      .win_valid  (dut.u_lane``L.win_valid), \
      .win_data   (dut.u_lane``L.win_data) \
    ); \
    for (genvar b = 0; b < 4; b++) begin : g_probe``L \
      exchange_bank_probe #(.LANE(L), .BANK(b)) u_probe ( \
        .clk        (clk), \
        .cycle      (cycle), \
        .active     (active[L]), \
        .enable     (dut.u_lane``L.g_bank[b].u_sram.u_macro.ce_in), \
        .write      (dut.u_lane``L.g_bank[b].u_sram.u_macro.we_in), \
        .address    (dut.u_lane``L.g_bank[b].u_sram.u_macro.addr_in), \
        .write_data (dut.u_lane``L.g_bank[b].u_sram.u_macro.wd_in), \
        .read_data  (dut.u_lane``L.g_bank[b].u_sram.u_macro.rd_out) \
      ); \
    end

  `EXCHANGE_LANE(0)
  `EXCHANGE_LANE(1)
  `EXCHANGE_LANE(2)
  `EXCHANGE_LANE(3)
  `EXCHANGE_LANE(4)
  `EXCHANGE_LANE(5)
  `EXCHANGE_LANE(6)
  `EXCHANGE_LANE(7)

  // Count rising edges. A value sampled at a falling edge belongs to the next rising edge.
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Open a lane's window at its QUAD start and close it at its next start of another kind
  initial active = '0;
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_start[lane] === 1'b1) begin
        active[lane] = lane_op[lane] == OP_QUAD;
        $display("S %0d %0d %0d %0d %0d %0d", cycle + 1, lane, lane_op[lane], lane_t0[lane], lane_side[lane],
                 lane_ls_slot[lane]);
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  // Packets
  logic [256:0] beats [BEATS];
  int           beat_count;
  int           words_seen;
  int           gate_words;
  int           beat_index;
  logic         ready_seen;

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] t0, input logic [3:0] t1);
    logic [31:0] word;
    word = {8'hA5, opcode, t0, t1, 4'h0, 8'h00};
    word[7:0] = word[31:24] ^ word[23:16] ^ word[15:8] ^ 8'h5A;
    return word;
  endfunction

  task automatic add_beat(input logic last, input logic [255:0] data);
    beats[beat_count] = {last, data};
    beat_count++;
  endtask

  initial begin
    logic [255:0] data;

    // Load a chunk in which every word is unique, then gate it with the identity, which keeps every word
    beat_count = 0;
    add_beat(1'b0, 256'(header(4'd1, 4'd0, 4'd0)));
    for (int k = 0; k < WORDS; k++) begin
      for (int lane = 0; lane < LANES; lane++) data[32 * lane +: 32] = 32'h1000_0000 + 32'(lane * WORDS + k);
      add_beat(k == WORDS - 1, data);
    end
    for (int g = 0; g < GATES; g++) begin
      add_beat(1'b0, 256'(header(4'd2, gate_t0[g], gate_t1[g])));
      $display("G %0d %0d %0d", g, gate_t0[g], gate_t1[g]);
      data = '0;
      data[32 * 0 +: 32] = 32'h4000_0000;
      data[32 * 5 +: 32] = 32'h4000_0000;
      add_beat(1'b0, data);
      data = '0;
      data[32 * 2 +: 32] = 32'h4000_0000;
      data[32 * 7 +: 32] = 32'h4000_0000;
      add_beat(1'b1, data);
    end

    // Reset for the specification's minimum length
    rst_n = 1'b1;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_data = '0;
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    #(16 * PERIOD_NS);
    rst_n = 1'b1;

    // Offer the beats and take the status words
    words_seen = 0;
    gate_words = 0;
    beat_index = 0;
    ready_seen = 1'b0;
    while (gate_words < GATES) begin
      @(negedge clk);
      if (ld_valid && ready_seen) beat_index++;
      ld_valid = beat_index < beat_count;
      ld_last = ld_valid ? beats[beat_index][256] : 1'b0;
      ld_data = ld_valid ? beats[beat_index][255:0] : '0;
      ready_seen = ld_ready;
      if (stat_valid === 1'b1) begin
        words_seen++;
        $display("status %02h at cycle %0d", stat_data, cycle + 1);
        if (stat_data == 8'h20) gate_words++;
        if (stat_data[7:4] == 4'hE) begin
          $display("EXCHANGE TB FAIL: error word %02h", stat_data);
          $finish;
        end
      end
      if (cycle > CYCLE_LIMIT) begin
        $display("EXCHANGE TB FAIL: %0d status words after %0d cycles", words_seen, cycle);
        $finish;
      end
    end
    repeat (4) @(negedge clk);
    $display("EXCHANGE TB DONE: %0d status words in %0d cycles", words_seen, cycle);
    $finish;
  end

endmodule
