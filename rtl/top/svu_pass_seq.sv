// Pass sequencer

module svu_pass_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      lane_rst_n,
  input  logic            cmd_valid,
  input  logic [1:0]      cmd_op,
  input  logic [3:0]      cmd_t0,
  input  logic [3:0]      cmd_t1,
  output logic            cmd_take,
  output logic            seq_idle,
  output logic            load_enable,
  output logic            load_go,
  input  logic            load_abort,
  input  logic            load_overrun,
  input  logic            unitary_full,
  output logic            unitary_swap,
  input  logic            broadcast_done,
  output logic            xbar_load,
  output logic            xbar_exchange,
  output logic [1:0]      xbar_bit,
  output logic            xbar_quad,
  output logic            xbar_quad_start,
  output logic [1:0]      xbar_second_bit,
  output logic            store_start,
  output logic            store_mode,
  input  logic            store_hold,
  input  logic            store_sent,
  output logic            status_reserve,
  output logic            status_push,
  output logic [7:0]      status_word,
  input  logic            status_room,
  input  logic [7:0]      sts_done,
  input  logic [7:0]      sts_idle,
  output logic [7:0]      ctl_start,
  output logic [7:0][2:0] ctl_op,
  output logic [7:0][3:0] ctl_t0,
  output logic [7:0][3:0] ctl_t1,
  output logic [7:0]      ctl_ls_slot,
  output logic [7:0]      ctl_side,
  output logic [7:0]      ctl_hold,
  output logic [7:0]      ctl_abort
);

  localparam logic [1:0] CMD_LOAD = 2'd1;
  localparam logic [1:0] CMD_GATE = 2'd2;
  localparam logic [1:0] CMD_STORE = 2'd3;
  localparam logic [2:0] PASS_LOAD = 3'd0;
  localparam logic [2:0] PASS_GATE = 3'd1;
  localparam logic [2:0] PASS_SPLIT = 3'd2;
  localparam logic [2:0] PASS_STORE = 3'd4;
  localparam logic [2:0] PASS_QUAD = 3'd5;
  localparam logic [7:0] WORD_RESET = 8'h01;
  localparam logic [7:0] WORD_LOAD = 8'h10;
  localparam logic [7:0] WORD_GATE = 8'h20;
  localparam logic [7:0] WORD_STORE = 8'h30;
  localparam logic [7:0] WORD_LENGTH = 8'hE4;
  localparam logic [3:0] BOOT_CYCLES = 4'd8;

  typedef enum logic [3:0] {
    BOOT_WAIT,
    BOOT_RESERVE,
    BOOT_WORD,
    IDLE,
    LOAD_GO,
    LOAD_RUN,
    STORE_RUN,
    BROADCAST,
    GATE_RUN
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [3:0]  wait_q;
  logic [7:0]  done_q;
  logic [7:0]  idle_q;
  logic        done_all;
  logic        idle_all;
  logic        enable_q;
  logic [3:0]  job_t0_q;
  logic [3:0]  job_t1_q;
  logic        overrun_q;
  logic        lanes_done_q;
  logic        sent_q;

  logic        start_q;
  logic        abort_q;
  logic [2:0]  pass_op_q;
  logic [3:0]  pass_t0_q;
  logic [3:0]  pass_t1_q;
  logic        pass_ls_slot_q;
  logic        pass_sided_q;
  logic        pass_quad_q;
  logic [1:0]  lane_bit_q;
  logic [1:0]  second_bit_q;
  logic        xbar_load_q;
  logic        xbar_exchange_q;
  logic        quad_start_q;
  logic        store_mode_q;

  logic        start_load;
  logic        start_store;
  logic        start_gate_pass;
  logic        finish;
  logic        select0;
  logic        select1;
  logic [2:0]  plan_op;
  logic [3:0]  plan_t0;
  logic [3:0]  plan_t1;
  logic        plan_ls_slot;
  logic [1:0]  plan_bit;
  logic [1:0]  plan_second_bit;
  logic [7:0]  lane_side;
  logic [7:0]  lane_second_side;

  // Register lane status at the hub end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      idle_q <= '0;
    end else begin
      done_q <= sts_done;
      idle_q <= sts_idle;
    end
  end

  assign done_all = &done_q;
  assign idle_all = &idle_q;

  // Plan the pass of a gate from its chunk targets
  assign select0 = (job_t0_q < 4'd3);
  assign select1 = (job_t1_q < 4'd3);

  always_comb begin
    plan_op         = PASS_GATE;
    plan_t0         = job_t0_q - 4'd3;
    plan_t1         = job_t1_q - 4'd3;
    plan_ls_slot    = 1'b0;
    plan_bit        = 2'd0;
    plan_second_bit = 2'd0;
    if (select0 && select1) begin
      plan_op         = PASS_QUAD;
      plan_t0         = 4'd0;
      plan_t1         = 4'd0;
      plan_bit        = job_t0_q[1:0];
      plan_second_bit = job_t1_q[1:0];
    end else if (select0) begin
      plan_op  = PASS_SPLIT;
      plan_t0  = job_t1_q - 4'd3;
      plan_t1  = 4'd0;
      plan_bit = job_t0_q[1:0];
    end else if (select1) begin
      plan_op      = PASS_SPLIT;
      plan_t1      = 4'd0;
      plan_ls_slot = 1'b1;
      plan_bit     = job_t1_q[1:0];
    end
  end

  // Run the packets in order
  always_comb begin
    state_d         = state_q;
    cmd_take        = 1'b0;
    load_go         = 1'b0;
    unitary_swap    = 1'b0;
    status_reserve  = 1'b0;
    status_push     = 1'b0;
    status_word     = WORD_RESET;
    start_load      = 1'b0;
    start_store     = 1'b0;
    start_gate_pass = 1'b0;
    finish          = 1'b0;
    case (state_q)
      BOOT_WAIT: begin
        if (wait_q == 4'd0) begin
          state_d = BOOT_RESERVE;
        end
      end
      BOOT_RESERVE: begin
        if (idle_all && status_room) begin
          status_reserve = 1'b1;
          state_d        = BOOT_WORD;
        end
      end
      BOOT_WORD: begin
        status_push = 1'b1;
        state_d     = IDLE;
      end
      IDLE: begin
        if (cmd_valid && status_room) begin
          if (cmd_op == CMD_LOAD) begin
            cmd_take       = 1'b1;
            status_reserve = 1'b1;
            start_load     = 1'b1;
            state_d        = LOAD_GO;
          end else if (cmd_op == CMD_STORE) begin
            cmd_take       = 1'b1;
            status_reserve = 1'b1;
            start_store    = 1'b1;
            state_d        = STORE_RUN;
          end else if ((cmd_op == CMD_GATE) && unitary_full) begin
            cmd_take       = 1'b1;
            status_reserve = 1'b1;
            unitary_swap   = 1'b1;
            state_d        = BROADCAST;
          end
        end
      end
      LOAD_GO: begin
        if (wait_q == 4'd0) begin
          load_go = 1'b1;
          state_d = LOAD_RUN;
        end
      end
      LOAD_RUN: begin
        if (load_abort) begin
          status_push = 1'b1;
          status_word = WORD_LENGTH;
          finish      = 1'b1;
          state_d     = IDLE;
        end else if (done_all) begin
          status_push = 1'b1;
          status_word = (overrun_q || load_overrun) ? WORD_LENGTH : WORD_LOAD;
          finish      = 1'b1;
          state_d     = IDLE;
        end
      end
      STORE_RUN: begin
        if ((lanes_done_q || done_all) && (sent_q || store_sent)) begin
          status_push = 1'b1;
          status_word = WORD_STORE;
          finish      = 1'b1;
          state_d     = IDLE;
        end
      end
      BROADCAST: begin
        if (broadcast_done) begin
          start_gate_pass = 1'b1;
          state_d         = GATE_RUN;
        end
      end
      GATE_RUN: begin
        if (done_all) begin
          status_push = 1'b1;
          status_word = WORD_GATE;
          finish      = 1'b1;
          state_d     = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // Update the state and its counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= BOOT_WAIT;
      wait_q       <= BOOT_CYCLES;
      enable_q     <= 1'b0;
      job_t0_q     <= '0;
      job_t1_q     <= '0;
      overrun_q    <= 1'b0;
      lanes_done_q <= 1'b0;
      sent_q       <= 1'b0;
    end else begin
      state_q <= state_d;
      if (start_load) begin
        // Leave two cycles between ctl_start and the first load word at the lane pins
        wait_q <= 4'd1;
      end else if (wait_q != 4'd0) begin
        wait_q <= wait_q - 4'd1;
      end
      if (state_q == BOOT_WORD) begin
        enable_q <= 1'b1;
      end
      if (cmd_take) begin
        job_t0_q <= cmd_t0;
        job_t1_q <= cmd_t1;
      end
      if (cmd_take) begin
        overrun_q <= 1'b0;
      end else if (load_overrun) begin
        overrun_q <= 1'b1;
      end
      if (cmd_take) begin
        lanes_done_q <= 1'b0;
        sent_q       <= 1'b0;
      end else begin
        lanes_done_q <= lanes_done_q | done_all;
        sent_q       <= sent_q | store_sent;
      end
    end
  end

  // Set up each pass and the hub paths that it uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q         <= 1'b0;
      abort_q         <= 1'b0;
      pass_op_q       <= PASS_LOAD;
      pass_t0_q       <= '0;
      pass_t1_q       <= '0;
      pass_ls_slot_q  <= 1'b0;
      pass_sided_q    <= 1'b0;
      pass_quad_q     <= 1'b0;
      lane_bit_q      <= '0;
      second_bit_q    <= '0;
      xbar_load_q     <= 1'b0;
      xbar_exchange_q <= 1'b0;
      quad_start_q    <= 1'b0;
      store_mode_q    <= 1'b0;
    end else begin
      start_q      <= start_load | start_store | start_gate_pass;
      abort_q      <= (state_q == LOAD_RUN) & load_abort;
      quad_start_q <= start_gate_pass & (plan_op == PASS_QUAD);
      if (start_load || start_store) begin
        pass_op_q      <= start_load ? PASS_LOAD : PASS_STORE;
        pass_t0_q      <= '0;
        pass_t1_q      <= '0;
        pass_ls_slot_q <= 1'b0;
        pass_sided_q   <= 1'b0;
        pass_quad_q    <= 1'b0;
        lane_bit_q     <= '0;
        second_bit_q   <= '0;
      end else if (start_gate_pass) begin
        pass_op_q      <= plan_op;
        pass_t0_q      <= plan_t0;
        pass_t1_q      <= plan_t1;
        pass_ls_slot_q <= plan_ls_slot;
        pass_sided_q   <= (plan_op == PASS_SPLIT) | (plan_op == PASS_QUAD);
        pass_quad_q    <= plan_op == PASS_QUAD;
        lane_bit_q     <= plan_bit;
        second_bit_q   <= plan_second_bit;
      end
      if (finish) begin
        xbar_load_q     <= 1'b0;
        xbar_exchange_q <= 1'b0;
        store_mode_q    <= 1'b0;
      end else begin
        xbar_load_q     <= xbar_load_q | start_load;
        xbar_exchange_q <= start_gate_pass ? ((plan_op == PASS_SPLIT) | (plan_op == PASS_QUAD)) : xbar_exchange_q;
        store_mode_q    <= store_mode_q | start_store;
      end
    end
  end

  // Give each lane its own value of the lane-select bits of the pass
  function automatic logic [7:0] lanes_with_bit(input logic [1:0] bit_index);
    case (bit_index)
      2'd0: lanes_with_bit = 8'b1010_1010;
      2'd1: lanes_with_bit = 8'b1100_1100;
      default: lanes_with_bit = 8'b1111_0000;
    endcase
  endfunction

  assign lane_side = lanes_with_bit(lane_bit_q);
  assign lane_second_side = lanes_with_bit(second_bit_q);

  // Drive every lane from its own register, one stage after the pass registers
  // Each lane's copies take their reset from that lane's reset register, which the floorplan places beside
  // the lane, rather than from the hub's reset register across the whole L. Both registers are loaded from
  // the same stage in the same cycle, so the copies enter and leave reset with the hub.

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_rst_n[lane]) begin
        ctl_start[lane]   <= 1'b0;
        ctl_op[lane]      <= '0;
        ctl_t0[lane]      <= '0;
        ctl_t1[lane]      <= '0;
        ctl_ls_slot[lane] <= 1'b0;
        ctl_side[lane]    <= 1'b0;
        ctl_hold[lane]    <= 1'b0;
        ctl_abort[lane]   <= 1'b0;
      end else begin
        ctl_start[lane]   <= start_q;
        ctl_op[lane]      <= pass_op_q;
        ctl_t0[lane]      <= pass_t0_q;
        ctl_t1[lane]      <= pass_t1_q;
        ctl_ls_slot[lane] <= pass_quad_q ? lane_second_side[lane] : pass_ls_slot_q;
        ctl_side[lane]    <= pass_sided_q & lane_side[lane];
        ctl_hold[lane]    <= store_hold;
        ctl_abort[lane]   <= abort_q;
      end
    end
  end

  assign seq_idle        = (state_q == IDLE);
  assign load_enable     = enable_q;
  assign xbar_load       = xbar_load_q;
  assign xbar_exchange   = xbar_exchange_q;
  assign xbar_bit        = lane_bit_q;
  assign xbar_quad       = pass_quad_q;
  assign xbar_quad_start = quad_start_q;
  assign xbar_second_bit = second_bit_q;
  assign store_start     = start_store;
  assign store_mode      = store_mode_q;

endmodule
