// Lane testbench

`timescale 1ns/1ps

module svu_lane_tb;

  localparam int WORDS = 1024;
  localparam int EXCHANGE_WORDS = 512;
  localparam int RETURN_CYCLES = 3;
  localparam int HOLD_WORDS = 6;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_LOAD_WORD = 2;

  // Watchdogs
  localparam longint CYCLE_LIMIT = 200000;
  localparam int DONE_LIMIT = 40;
  localparam int GATE_LIMIT = 2200;
  localparam int STORE_STALL_LIMIT = 4000;

  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_GATE = 3'd1;
  localparam logic [2:0] OP_EXCHANGE = 3'd3;
  localparam logic [2:0] OP_STORE = 3'd4;

  logic        clk;
  logic        rst_n;
  logic        ctl_start;
  logic [2:0]  ctl_op;
  logic [3:0]  ctl_t0;
  logic [3:0]  ctl_t1;
  logic        ctl_ls_slot;
  logic        ctl_side;
  logic        ctl_hold;
  logic        ctl_abort;
  logic        sts_idle;
  logic        sts_done;
  logic        ub_valid;
  logic [63:0] ub_data;
  logic        win_valid;
  logic [31:0] win_data;
  logic        wout_valid;
  logic [31:0] wout_data;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  svu_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_start(ctl_start),
    .ctl_op(ctl_op),
    .ctl_t0(ctl_t0),
    .ctl_t1(ctl_t1),
    .ctl_ls_slot(ctl_ls_slot),
    .ctl_side(ctl_side),
    .ctl_hold(ctl_hold),
    .ctl_abort(ctl_abort),
    .sts_idle(sts_idle),
    .sts_done(sts_done),
    .ub_valid(ub_valid),
    .ub_data(ub_data),
    .win_valid(win_valid),
    .win_data(win_data),
    .wout_valid(wout_valid),
    .wout_data(wout_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected banks of the lane and of its partner
  logic [31:0] lane_mem [WORDS];
  logic [31:0] partner_mem [WORDS];
  logic [31:0] unitary [16];
  bit chunk_known;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  bit random_fields;

  // Outputs of the current cycle
  longint cycle;
  logic idle_seen;
  logic done_seen;
  logic out_valid_seen;
  logic [31:0] out_data_seen;

  // Pass state
  bit busy;
  bit words_allowed;
  bit release_pending;
  bit in_reset;
  longint start_cycle;
  longint reset_cycle;
  longint settle_until;
  int passes;
  int resets;
  int exchange_first_word = -1;
  int exchange_done = -1;

  // Partner words on their way back
  longint return_cycle [$];
  logic [31:0] return_data [$];

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
    forever @(posedge clk);
  endtask

  // Clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // Set random control fields, which the lane takes only with ctl_start
  task automatic scramble_fields();
    ctl_op = 3'($urandom % 6);
    ctl_t0 = 4'($urandom);
    ctl_t1 = 4'($urandom);
    ctl_ls_slot = 1'($urandom);
    ctl_side = 1'($urandom);
  endtask

  // Advance one cycle, sample the outputs and check the lane status
  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) fail("watchdog: the run did not finish");
    idle_seen = sts_idle;
    done_seen = sts_done;
    out_valid_seen = wout_valid;
    out_data_seen = wout_data;

    // Apply the default inputs of this cycle
    ctl_start = 0;
    ctl_abort = 0;
    ub_valid = 0;
    ub_data = {$urandom, $urandom};
    win_valid = 0;
    win_data = $urandom;
    if (random_fields) begin
      scramble_fields();
      ctl_hold = 1'($urandom);
    end
    if (release_pending) begin
      rst_n = 1;
      release_pending = 0;
      in_reset = 0;
    end

    // Check the status pins
    if (in_reset) begin
      if (cycle >= reset_cycle + 2 && (idle_seen !== 1'b1 || done_seen !== 1'b0)) begin
        fail("sts_idle is not 1, or sts_done not 0, in reset");
      end
    end else begin
      if (done_seen !== 1'b0 && done_seen !== 1'b1) fail("sts_done is unknown");
      if (done_seen) begin
        if (!busy) fail("sts_done with no pass running");
        if (idle_seen !== 1'b1) fail("sts_idle is not 1 with sts_done");
        busy = 0;
      end else if (busy && cycle >= start_cycle + 2 && idle_seen !== 1'b0) begin
        fail("sts_idle is 1 while a pass runs");
      end else if (!busy && cycle > settle_until && idle_seen !== 1'b1) begin
        fail("sts_idle is 0 with no pass running");
      end
      if (out_valid_seen !== 1'b0 && !words_allowed) fail("wout_valid outside a STORE or EXCHANGE pass");
    end
  endtask

  // Start a pass in the current cycle
  task automatic start_pass(input logic [2:0] op, input logic [3:0] t0, input logic [3:0] t1, input logic side);
    step();
    if (!idle_seen) fail("the lane is not idle before a pass start");
    ctl_start = 1;
    ctl_op = op;
    ctl_t0 = t0;
    ctl_t1 = t1;
    ctl_ls_slot = random_fields ? 1'($urandom) : 1'b0;
    ctl_side = side;
    busy = 1;
    start_cycle = cycle;
    passes++;
  endtask

  // Wait for sts_done after the last word of a pass
  task automatic wait_done(input int limit, input string name);
    int waited = 0;
    while (busy) begin
      step();
      waited++;
      if (waited > limit) fail($sformatf("%s: no sts_done within %0d cycles", name, limit));
    end
  endtask

  // Apply reset for some cycles, released with the next cycle
  task automatic apply_reset(input int length);
    step();
    rst_n = 0;
    in_reset = 1;
    reset_cycle = cycle;
    busy = 0;
    words_allowed = 0;
    return_cycle.delete();
    return_data.delete();
    for (int i = 1; i < length; i++) step();
    release_pending = 1;
    resets++;
  endtask

  // Fill both banks with new random words and load the lane
  task automatic load_pass(input int gap_percent, input int abort_at);
    int k = 0;
    for (int i = 0; i < WORDS; i++) begin
      lane_mem[i] = $urandom;
      partner_mem[i] = $urandom;
    end
    start_pass(OP_LOAD, 4'($urandom), 4'($urandom), 1'($urandom));
    while (k < WORDS) begin
      step();
      if (!busy) fail("LOAD: sts_done before the 1,024th word");
      if (abort_at > 0 && k == abort_at) begin
        ctl_abort = 1;
        busy = 0;
        settle_until = cycle + 2;
        break;
      end
      if (cycle >= start_cycle + FIRST_LOAD_WORD && $urandom % 100 >= gap_percent) begin
        win_valid = 1;
        win_data = lane_mem[k];
        k++;
      end
    end
    if (abort_at > 0) begin
      for (int i = 0; i < 10; i++) step();
      chunk_known = 0;
      $display("[%0d] LOAD aborted after %0d words", cycle, abort_at);
      return;
    end
    wait_done(DONE_LIMIT, "LOAD");
    chunk_known = 1;
    $display("[%0d] LOAD done, %0d cycles", cycle, cycle - start_cycle);
  endtask

  // Read the whole chunk back and compare it word by word
  task automatic store_pass(input int hold_percent, input int long_hold, input int cut_at);
    int k = 0;
    int hold_words = 0;
    int stall_left = 0;
    int stalled = 0;
    logic hold_now;
    logic hold_before = 0;
    start_pass(OP_STORE, 4'($urandom), 4'($urandom), 1'($urandom));
    ctl_hold = 0;
    words_allowed = 1;
    while (busy) begin
      step();
      if (cut_at > 0 && cycle - start_cycle == cut_at) begin
        apply_reset(RESET_CYCLES);
        $display("[%0d] reset during STORE after %0d words", cycle, k);
        return;
      end

      // Choose the hold bit of this cycle
      if (stall_left > 0) begin
        hold_now = 1;
        stall_left--;
      end else if (long_hold > 0 && $urandom % 400 == 0) begin
        hold_now = 1;
        stall_left = long_hold;
      end else begin
        hold_now = ($urandom % 100 < hold_percent);
      end
      if (hold_now && !hold_before) hold_words = 0;
      hold_before = hold_now;
      ctl_hold = hold_now;
      if (hold_now) stalled++;
      if (stalled > STORE_STALL_LIMIT) fail("STORE: held for too long");

      // Compare each word in order
      if (out_valid_seen) begin
        if (k >= WORDS) fail("STORE: more than 1,024 words");
        if (chunk_known && out_data_seen !== lane_mem[k]) begin
          fail($sformatf("STORE: word %0d is %08h, expected %08h", k, out_data_seen, lane_mem[k]));
        end
        k++;
        if (hold_now) begin
          hold_words++;
          if (hold_words > HOLD_WORDS) fail($sformatf("STORE: %0d words after ctl_hold rose", hold_words));
        end
      end
      if (cycle - start_cycle > WORDS + stalled + DONE_LIMIT && busy) fail("STORE: no sts_done");
    end
    if (k != WORDS) fail($sformatf("STORE: sts_done after %0d words", k));
    ctl_hold = 0;
    words_allowed = 0;
    $display("[%0d] STORE checked %0d words, %0d hold cycles", cycle, k, stalled);
  endtask

  // Address of word j of an exchange, with local bit l set to value
  function automatic logic [9:0] exchange_address(input int j, input int l, input logic value);
    logic [9:0] low_mask;
    low_mask = 10'((1 << l) - 1);
    return (10'(j << 1) & ~low_mask & ~10'(1 << l)) | (10'(j) & low_mask) | (value ? 10'(1 << l) : 10'd0);
  endfunction

  // Swap the lane's words whose local bit l is not side with a behavioural partner lane
  task automatic exchange_pass(input int l, input logic side, input int cut_at);
    int sent = 0;
    int first_word = -1;
    longint last_word_cycle = 0;
    logic [9:0] lane_address;
    logic [9:0] partner_address;
    logic [31:0] partner_word;
    start_pass(OP_EXCHANGE, 4'(l), 4'd0, side);
    words_allowed = 1;
    while (busy) begin
      step();
      if (cut_at > 0 && cycle - start_cycle == cut_at) begin
        apply_reset(RESET_CYCLES);
        chunk_known = 0;
        $display("[%0d] reset during EXCHANGE after %0d words", cycle, sent);
        return;
      end

      if (done_seen && (sent < EXCHANGE_WORDS || return_cycle.size() > 0)) begin
        fail("EXCHANGE: sts_done before the last partner word");
      end

      // Return the partner's word three cycles after the lane's
      if (return_cycle.size() > 0 && return_cycle[0] == cycle) begin
        win_valid = 1;
        win_data = return_data[0];
        void'(return_cycle.pop_front());
        void'(return_data.pop_front());
      end

      // Check the word sent and swap it with the partner's
      if (out_valid_seen) begin
        if (sent >= EXCHANGE_WORDS) fail("EXCHANGE: more than 512 words sent");
        if (sent == 0) first_word = int'(cycle - start_cycle);
        else if (cycle != last_word_cycle + 1) fail("EXCHANGE: a gap between the words sent");
        last_word_cycle = cycle;
        lane_address = exchange_address(sent, l, ~side);
        partner_address = lane_address ^ 10'(1 << l);
        if (chunk_known && out_data_seen !== lane_mem[lane_address]) begin
          fail($sformatf("EXCHANGE bit %0d side %0d: word %0d is %08h, expected %08h from local index %0d", l,
                         side, sent, out_data_seen, lane_mem[lane_address], lane_address));
        end
        partner_word = partner_mem[partner_address];
        partner_mem[partner_address] = out_data_seen;
        lane_mem[lane_address] = partner_word;
        return_cycle.push_back(cycle + RETURN_CYCLES);
        return_data.push_back(partner_word);
        sent++;
      end
      if (cycle - start_cycle > EXCHANGE_WORDS + 2 * DONE_LIMIT && busy) fail("EXCHANGE: no sts_done");
    end
    if (sent != EXCHANGE_WORDS) fail($sformatf("EXCHANGE: sts_done after %0d words", sent));

    // Require the timing of the first pass in every pass, since partner lanes run in lockstep
    if (exchange_first_word < 0) begin
      exchange_first_word = first_word;
      exchange_done = int'(cycle - start_cycle);
    end else if (first_word != exchange_first_word || cycle - start_cycle != exchange_done) begin
      fail($sformatf("EXCHANGE: first word %0d and done %0d cycles after the start, earlier passes %0d and %0d",
                     first_word, cycle - start_cycle, exchange_first_word, exchange_done));
    end
    words_allowed = 0;
    $display("[%0d] EXCHANGE bit %0d side %0d swapped %0d words, done %0d cycles after the start", cycle, l, side,
             sent, cycle - start_cycle);
  endtask

  // Round a 34-bit accumulator to Q1.15, ties away from zero, and saturate
  function automatic logic [15:0] round_part(input longint sum);
    longint wrapped;
    longint rounded;
    wrapped = ((sum + (64'sd1 << 33)) & ((64'sd1 << 34) - 1)) - (64'sd1 << 33);
    rounded = (wrapped + (64'sd1 << 13) - (wrapped < 0 ? 64'sd1 : 64'sd0)) >>> 14;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // Apply the unitary to the expected banks
  task automatic apply_gate(input int t0, input int t1);
    logic [31:0] old_mem [WORDS];
    old_mem = lane_mem;
    for (int base = 0; base < WORDS; base++) begin
      if (base[t0] || base[t1]) continue;
      for (int r = 0; r < 4; r++) begin
        longint real_sum = 0;
        longint imag_sum = 0;
        for (int c = 0; c < 4; c++) begin
          int index = base | ((c & 1) << t0) | ((c >> 1) << t1);
          longint u_real = longint'($signed(unitary[4 * r + c][31:16]));
          longint u_imag = longint'($signed(unitary[4 * r + c][15:0]));
          longint a_real = longint'($signed(old_mem[index][31:16]));
          longint a_imag = longint'($signed(old_mem[index][15:0]));
          real_sum += u_real * a_real - u_imag * a_imag;
          imag_sum += u_real * a_imag + u_imag * a_real;
        end
        lane_mem[base | ((r & 1) << t0) | ((r >> 1) << t1)] = {round_part(real_sum), round_part(imag_sum)};
      end
    end
  endtask

  // Broadcast a random unitary with entries within 1.0, then run a GATE pass
  task automatic gate_pass(input int t0, input int t1);
    int beat = 0;
    for (int e = 0; e < 16; e++) begin
      unitary[e][31:16] = 16'(int'($urandom % 32769) - 16384);
      unitary[e][15:0] = 16'(int'($urandom % 32769) - 16384);
    end
    while (beat < 8) begin
      step();
      if ($urandom % 4 != 0) begin
        ub_valid = 1;
        ub_data = {unitary[2 * beat + 1], unitary[2 * beat]};
        beat++;
      end
    end
    step();
    start_pass(OP_GATE, 4'(t0), 4'(t1), 1'($urandom));
    wait_done(GATE_LIMIT, "GATE");
    apply_gate(t0, t1);
    $display("[%0d] GATE on local bits %0d and %0d done, %0d cycles", cycle, t0, t1, cycle - start_cycle);
  endtask

  // Runs
  initial begin
    test_name = "exchange";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    cycle = 0;
    settle_until = 0;
    rst_n = 0;
    in_reset = 1;
    reset_cycle = 0;
    scan_en = 0;
    scan_in = 0;
    ctl_hold = 0;
    ctl_op = 0;
    ctl_t0 = 0;
    ctl_t1 = 0;
    ctl_ls_slot = 0;
    ctl_side = 0;
    ctl_start = 0;
    ctl_abort = 0;
    ub_valid = 0;
    ub_data = 0;
    win_valid = 0;
    win_data = 0;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    apply_reset(RESET_CYCLES);

    case (test_name)
      // Exchanges on every local bit and both sides, with the fields valid only in the start cycle
      "exchange": begin
        random_fields = 1;
        load_pass(10, 0);
        for (int l = 0; l < 10; l++) begin
          exchange_pass(l, l % 2 == 1, 0);
          exchange_pass(9 - l, l % 2 == 0, 0);
          if (l % 3 == 2) store_pass(5, 0, 0);
        end
        store_pass(0, 0, 0);
      end

      // Exchanges on bit 0 and on random bits, fields held from one start to the next as the sequencer holds them
      "held": begin
        random_fields = 0;
        load_pass(0, 0);
        exchange_pass(0, 0, 0);
        exchange_pass(0, 1, 0);
        store_pass(20, 0, 0);
        for (int i = 0; i < 4; i++) begin
          exchange_pass($urandom % 10, 1'($urandom), 0);
          if (i % 2 == 1) store_pass(20, 0, 0);
        end
      end

      // Gates on bank bits, on word bits of one bank and on both, between exchanges
      "gate": begin
        random_fields = $urandom % 2 == 0;
        load_pass(5, 0);
        gate_pass(0, 1);
        exchange_pass(0, 0, 0);
        gate_pass(7, 2);
        store_pass(0, 0, 0);
        gate_pass(1 + $urandom % 9, 0);
        exchange_pass(2 + $urandom % 8, 1, 0);
        store_pass(10, 0, 0);
      end

      // Stores with short and long holds
      "hold": begin
        random_fields = 1;
        load_pass(30, 0);
        store_pass(40, 0, 0);
        exchange_pass(3, 0, 0);
        store_pass(10, 60, 0);
        store_pass(70, 0, 0);
      end

      // Resets in mid-pass, each followed by a start in the first cycle after it
      "reset": begin
        random_fields = 1;
        load_pass(0, 0);
        store_pass(0, 0, 300 + $urandom % 600);
        store_pass(0, 0, 0);
        exchange_pass(4, 0, 100 + $urandom % 400);
        load_pass(0, 0);
        exchange_pass(6, 0, 0);
        store_pass(0, 0, 0);
        load_pass(0, 200 + $urandom % 800);
        load_pass(0, 0);
        apply_reset(RESET_CYCLES + $urandom % 16);
        exchange_pass(0, 1, 0);
        store_pass(0, 0, 0);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int i = 0; i < 20; i++) step();
    $display("%s: %0d cycles, %0d passes, %0d resets", test_name, cycle, passes, resets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
