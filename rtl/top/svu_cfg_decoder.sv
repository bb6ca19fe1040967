// Configuration packet decoder

module svu_cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_word,
  output logic [4:0]  in_tag,
  input  logic        head_valid,
  input  logic        head_last,
  input  logic [4:0]  head_tag,
  input  logic [7:0]  head_targets,
  output logic        pop,
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [3:0]  cmd_t0,
  output logic [3:0]  cmd_t1,
  input  logic        cmd_take,
  input  logic        seq_idle,
  input  logic        load_go,
  output logic        load_valid,
  output logic        load_abort,
  output logic        load_overrun,
  input  logic        unitary_full,
  output logic        unitary_write,
  output logic        unitary_beat,
  output logic        unitary_commit,
  input  logic        error_room,
  output logic        error_push,
  output logic [7:0]  error_word
);

  localparam logic [7:0] SYNC = 8'hA5;
  localparam logic [7:0] CHECK_SEED = 8'h5A;
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_GATE = 4'd2;
  localparam logic [3:0] OP_STORE = 4'd3;
  localparam logic [2:0] ERR_HEADER = 3'd1;
  localparam logic [2:0] ERR_OPCODE = 3'd2;
  localparam logic [2:0] ERR_TARGETS = 3'd3;
  localparam logic [2:0] ERR_LENGTH = 3'd4;

  typedef enum logic [2:0] {
    HEADER,
    LOAD_DATA,
    GATE_U0,
    GATE_U1,
    ERROR_WAIT,
    DISCARD
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [2:0]  code_q;
  logic [2:0]  code_d;
  logic        discard_q;
  logic        discard_d;
  logic [9:0]  beat_q;
  logic        open_q;
  logic [3:0]  gate_t0_q;
  logic [3:0]  gate_t1_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_op_q;
  logic [3:0]  cmd_t0_q;
  logic [3:0]  cmd_t1_q;
  logic        post;
  logic [1:0]  post_op;
  logic        take_targets;

  logic [7:0]  header_sync;
  logic [3:0]  header_op;
  logic [3:0]  header_t0;
  logic [3:0]  header_t1;
  logic [3:0]  header_reserved;
  logic [7:0]  header_check;
  logic        header_bad;
  logic        op_bad;
  logic        targets_bad;
  logic [2:0]  check_code;
  logic [1:0]  tag_op;
  logic [2:0]  tag_code;
  logic        length_bad;
  logic [2:0]  header_code;
  logic        last_beat_q;

  // Check every beat as a header while it enters the skid buffer, so that the
  // decision to pop a header depends only on stored flags
  assign header_sync     = in_word[31:24];
  assign header_op       = in_word[23:20];
  assign header_t0       = in_word[19:16];
  assign header_t1       = in_word[15:12];
  assign header_reserved = in_word[11:8];
  assign header_check    = in_word[7:0];

  assign header_bad  = (header_sync != SYNC)
                     | (header_check != (in_word[31:24] ^ in_word[23:16] ^ in_word[15:8] ^ CHECK_SEED))
                     | (header_reserved != 4'd0);
  assign op_bad      = (header_op != OP_LOAD) & (header_op != OP_GATE) & (header_op != OP_STORE);
  assign targets_bad = (header_op == OP_GATE)
                     & ((header_t0 == header_t1) | (header_t0 > 4'd12) | (header_t1 > 4'd12));

  always_comb begin
    if (header_bad) begin
      check_code = ERR_HEADER;
    end else if (op_bad) begin
      check_code = ERR_OPCODE;
    end else if (targets_bad) begin
      check_code = ERR_TARGETS;
    end else begin
      check_code = 3'd0;
    end
  end

  assign in_tag = {header_op[1:0], check_code};

  // Add the length check at the head
  assign tag_op      = head_tag[4:3];
  assign tag_code    = head_tag[2:0];
  assign length_bad  = (tag_op == OP_STORE[1:0]) ? !head_last : head_last;
  assign header_code = (tag_code != 3'd0) ? tag_code : (length_bad ? ERR_LENGTH : 3'd0);

  // Step through the packet
  always_comb begin
    state_d        = state_q;
    code_d         = code_q;
    discard_d      = discard_q;
    pop            = 1'b0;
    post           = 1'b0;
    post_op        = OP_LOAD[1:0];
    take_targets   = 1'b0;
    load_valid     = 1'b0;
    load_abort     = 1'b0;
    load_overrun   = 1'b0;
    unitary_write  = 1'b0;
    unitary_beat   = 1'b0;
    unitary_commit = 1'b0;
    error_push     = 1'b0;
    case (state_q)
      HEADER: begin
        if (head_valid) begin
          if (header_code != 3'd0) begin
            pop       = 1'b1;
            code_d    = header_code;
            discard_d = !head_last;
            state_d   = ERROR_WAIT;
          end else if (tag_op == OP_LOAD[1:0]) begin
            if (!cmd_valid_q) begin
              pop     = 1'b1;
              post    = 1'b1;
              post_op = OP_LOAD[1:0];
              state_d = LOAD_DATA;
            end
          end else if (tag_op == OP_STORE[1:0]) begin
            if (!cmd_valid_q) begin
              pop     = 1'b1;
              post    = 1'b1;
              post_op = OP_STORE[1:0];
            end
          end else begin
            if (!unitary_full) begin
              pop          = 1'b1;
              take_targets = 1'b1;
              state_d      = GATE_U0;
            end
          end
        end
      end
      LOAD_DATA: begin
        if (open_q && head_valid) begin
          pop = 1'b1;
          if (head_last && !last_beat_q) begin
            load_abort = 1'b1;
            state_d    = HEADER;
          end else begin
            load_valid = 1'b1;
            if (last_beat_q && head_last) begin
              state_d = HEADER;
            end else if (last_beat_q) begin
              load_overrun = 1'b1;
              state_d      = DISCARD;
            end
          end
        end
      end
      GATE_U0: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            code_d    = ERR_LENGTH;
            discard_d = 1'b0;
            state_d   = ERROR_WAIT;
          end else begin
            unitary_write = 1'b1;
            state_d       = GATE_U1;
          end
        end
      end
      GATE_U1: begin
        if (head_valid) begin
          if (!head_last) begin
            pop       = 1'b1;
            code_d    = ERR_LENGTH;
            discard_d = 1'b1;
            state_d   = ERROR_WAIT;
          end else if (!cmd_valid_q) begin
            pop            = 1'b1;
            unitary_write  = 1'b1;
            unitary_beat   = 1'b1;
            unitary_commit = 1'b1;
            post           = 1'b1;
            post_op        = OP_GATE[1:0];
            state_d        = HEADER;
          end
        end
      end
      ERROR_WAIT: begin
        // Wait until every earlier packet has its status word, so that words keep packet order
        if (error_room && seq_idle && !cmd_valid_q) begin
          error_push = 1'b1;
          if (discard_q) begin
            state_d = DISCARD;
          end else begin
            state_d = HEADER;
          end
        end
      end
      DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_d = HEADER;
          end
        end
      end
      default: begin
        state_d = HEADER;
      end
    endcase
  end

  // Update the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= HEADER;
      code_q    <= 3'd0;
      discard_q <= 1'b0;
    end else begin
      state_q   <= state_d;
      code_q    <= code_d;
      discard_q <= discard_d;
    end
  end

  // Count load data beats and flag the last one a beat ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q      <= '0;
      last_beat_q <= 1'b0;
      open_q      <= 1'b0;
    end else begin
      if (post) begin
        beat_q      <= '0;
        last_beat_q <= 1'b0;
      end else if (load_valid) begin
        beat_q      <= beat_q + 10'd1;
        last_beat_q <= (beat_q == 10'd1022);
      end
      if (state_d != LOAD_DATA) begin
        open_q <= 1'b0;
      end else if (load_go) begin
        open_q <= 1'b1;
      end
    end
  end

  // Hold the gate targets until the unitary is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_t0_q <= '0;
      gate_t1_q <= '0;
    end else if (take_targets) begin
      gate_t0_q <= head_targets[7:4];
      gate_t1_q <= head_targets[3:0];
    end
  end

  // Post commands to the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_op_q    <= '0;
      cmd_t0_q    <= '0;
      cmd_t1_q    <= '0;
    end else if (post) begin
      cmd_valid_q <= 1'b1;
      cmd_op_q    <= post_op;
      cmd_t0_q    <= gate_t0_q;
      cmd_t1_q    <= gate_t1_q;
    end else if (cmd_take) begin
      cmd_valid_q <= 1'b0;
    end
  end

  assign cmd_valid  = cmd_valid_q;
  assign cmd_op     = cmd_op_q;
  assign cmd_t0     = cmd_t0_q;
  assign cmd_t1     = cmd_t1_q;
  assign error_word = {5'b11100, code_q};

endmodule
