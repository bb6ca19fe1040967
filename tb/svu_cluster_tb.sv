// Cluster testbench

`timescale 1ns/1ps

module svu_cluster_tb;

  // Reset windows of the specification
  localparam int LOAD_ENTRY_EDGES = 3;
  localparam int STREAM_ENTRY_EDGES = 4;
  localparam int READY_EARLIEST_EDGE = 8;
  localparam int READY_LATEST_CYCLES = 32;
  localparam int STORE_BEATS = 1024;
  localparam int LOAD_DATA_BEATS = 1024;

  // A LOAD offered without gaps to a cluster just out of reset is taken with 4 cycles of ld_ready low while
  // its pass starts. A later pass start shows as a later last beat.
  localparam longint LOAD_TAKE_LIMIT = LOAD_DATA_BEATS + 4;

  // Case file limits
  localparam int MAX_BEATS = 16384;
  localparam int MAX_STATUS = 1024;
  localparam int MAX_IMAGES = 16;
  localparam int MAX_STORES = 64;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_WAITS = 64;

  // Watchdogs
  localparam longint IDLE_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 1000000;
  localparam longint TAIL_CYCLES = 200;

  // Stalls of the lane-select run: st_ready low from inside the gate pass into its STORE, in mid-STORE, or at
  // the STORE's last beat with the next gate queued
  localparam int PASS_STALL_DELAY = 400;
  localparam int PASS_STALL_CYCLES = 4000;
  localparam int STORE_STALL_BEAT = 300;
  localparam int STORE_STALL_CYCLES = 1500;
  localparam int LAST_STALL_CYCLES = 1000;

  // Status run
  localparam longint STATUS_HOLD_CYCLES = 12000;
  localparam longint PULSE_IDLE_CYCLES = 200;

  // Trigger and wait kinds written by the case generator
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_BEATS = 1;
  localparam int TRIGGER_STORE_BEATS = 2;
  localparam int TRIGGER_STATUS = 3;
  localparam int TRIGGER_CYCLES = 4;
  localparam int WAIT_CYCLES = 0;
  localparam int WAIT_STORE_BEATS = 1;
  localparam int WAIT_STATUS = 2;

  logic clk;
  logic rst_n;
  logic ld_valid;
  logic ld_last;
  logic [255:0] ld_data;
  logic ld_ready;
  logic st_valid;
  logic st_last;
  logic [255:0] st_data;
  logic st_ready;
  logic stat_valid;
  logic [7:0] stat_data;
  logic stat_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  svu_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_last(ld_last),
    .ld_data(ld_data),
    .ld_ready(ld_ready),
    .st_valid(st_valid),
    .st_last(st_last),
    .st_data(st_data),
    .st_ready(st_ready),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .stat_ready(stat_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [259:0] packet_mem [MAX_BEATS];
  logic [7:0] status_mem [MAX_STATUS];
  logic [3:0] mark_mem [MAX_STATUS];
  logic [255:0] image_mem [MAX_IMAGES * STORE_BEATS];
  logic [15:0] store_map [MAX_STORES];
  logic [63:0] wait_mem [MAX_WAITS];
  logic [31:0] segment_mem [MAX_SEGMENTS * 8];
  logic [31:0] count_mem [6];

  int segments;
  int total_beats;
  int total_status;
  int total_stores;
  int total_images;
  int total_waits;
  int seg_beat_base [MAX_SEGMENTS];
  int seg_status_base [MAX_SEGMENTS];
  int seg_store_base [MAX_SEGMENTS];

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  real high_ns;
  real low_ns;
  int seed;
  int ld_gap_pct;
  int st_ready_pct;
  int stat_ready_pct;

  // Time
  longint cycle;
  longint last_segment_cycle;
  longint idle_cycles;
  longint tail_cycles;

  // Reset state
  longint edges;
  longint fall_edge;
  longint rise_edge;
  bit in_reset;
  int reset_edges;
  int reset_left;
  int release_edges;
  int resets_done;
  real reset_offset_ns;
  bit assert_now;
  bit release_now;
  int next_segment;
  bit released_waiting;

  // Router
  int router_seg;
  int beat;
  int router_end;
  bit in_packet;
  bit draining;
  bit hold_for_window;
  bit first_after_reset;
  int seg_beats_taken;
  int seg_packets;
  int wait_index;
  int wait_applied;
  int wait_left;

  // Expected status of the current segment
  int check_seg;
  logic [7:0] exp_word [MAX_STATUS];
  logic [3:0] exp_mark [MAX_STATUS];
  int exp_count;
  int exp_offset;
  int status_taken;
  longint last_status_cycle;

  // Expected stores of the current segment
  int store_beat;
  int store_total;
  int stores_complete;
  int store_done_words;

  // Trigger
  bit trigger_met;
  int trigger_left;

  // Port stability
  bit st_stalled;
  logic [256:0] st_held;
  bit stat_stalled;
  logic [7:0] stat_held;

  // Figures
  longint pass_cycles;
  longint ls2_gate_cycles;
  bit has_marks;

  // Status run
  int phase_b_first;
  int phase_b_end;
  int pulses;
  int full_fifo_errors;
  bit pulse;
  bit phase_b_over;

  // LOAD latency after reset
  bit load_timed;
  longint load_header_cycle;
  longint load_take_cycles;

  // Store stall run
  int stall_left;
  bit stall_first_done;
  bit stall_last_done;

  // Lane-select run
  int gates_started;
  int pass_stall_wait;
  int store_stall_at;
  int store_stall_cycles;

  // Stop on a mismatch
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
    forever @(posedge clk);
  endtask

  // Read the case files
  task automatic read_case();
    for (int i = 0; i < 6; i++) count_mem[i] = '0;
    $readmemh({case_dir, "/counts.hex"}, count_mem);
    segments = count_mem[0];
    total_beats = count_mem[1];
    total_status = count_mem[2];
    total_stores = count_mem[3];
    total_images = count_mem[4];
    total_waits = count_mem[5];
    if (segments < 1 || segments > MAX_SEGMENTS || total_beats > MAX_BEATS || total_status > MAX_STATUS
        || total_stores > MAX_STORES || total_images > MAX_IMAGES || total_waits >= MAX_WAITS) begin
      fail($sformatf("case %s is missing or exceeds the testbench limits", case_dir));
    end
    $readmemh({case_dir, "/packets.hex"}, packet_mem);
    $readmemh({case_dir, "/status.hex"}, status_mem);
    $readmemh({case_dir, "/marks.hex"}, mark_mem);
    $readmemh({case_dir, "/store.hex"}, image_mem);
    $readmemh({case_dir, "/store_map.hex"}, store_map);
    $readmemh({case_dir, "/waits.hex"}, wait_mem);
    $readmemh({case_dir, "/segments.hex"}, segment_mem);
  endtask

  function automatic int seg_field(input int s, input int field);
    return int'(segment_mem[s * 8 + field]);
  endfunction

  // Select the run
  task automatic select_test();
    ld_gap_pct = 0;
    st_ready_pct = 100;
    stat_ready_pct = 100;
    case_dir = {"tests/cases/", test_name};
    case (test_name)
      "workload": ;
      "backpressure": begin
        ld_gap_pct = 30;
        st_ready_pct = 10;
        stat_ready_pct = 40;
      end
      "store_stall": ;
      "unitary": ;
      "errors": begin
        ld_gap_pct = 10;
        st_ready_pct = 80;
        stat_ready_pct = 70;
      end
      "status": ;
      "reset_load": begin
        ld_gap_pct = 10;
        st_ready_pct = 70;
        stat_ready_pct = 70;
      end
      "reset_gate": ;
      "reset_store": begin
        st_ready_pct = 50;
        stat_ready_pct = 80;
      end
      "reset_min": begin
        ld_gap_pct = 20;
        st_ready_pct = 60;
        stat_ready_pct = 60;
      end
      "lane_select": begin
        ld_gap_pct = 10;
        st_ready_pct = 30;
        stat_ready_pct = 80;
      end
      "random": begin
        ld_gap_pct = 25;
        st_ready_pct = 50;
        stat_ready_pct = 50;
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // Start checking a segment
  task automatic begin_check(input int s, input bit mid);
    int count;
    check_seg = s;
    count = seg_field(s, 1);
    exp_count = 0;
    for (int i = 0; i < count; i++) begin
      exp_word[exp_count] = status_mem[seg_status_base[s] + i];
      exp_mark[exp_count] = mark_mem[seg_status_base[s] + i];
      exp_count++;

      // Expect a header error for the rest of a packet cut by the reset
      if (i == 0 && mid) begin
        exp_word[exp_count] = 8'he1;
        exp_mark[exp_count] = 0;
        exp_count++;
      end
    end
    exp_offset = mid ? 2 : 1;
    status_taken = 0;
    store_beat = 0;
    store_total = seg_field(s, 2) * STORE_BEATS;
    stores_complete = 0;
    store_done_words = 0;
    trigger_met = 0;
    trigger_left = 0;
    pass_stall_wait = -1;
    store_stall_at = -1;
    $display("[%0d] segment %0d of %0d: %0d beats, %0d status words, %0d stores", cycle, s + 1, segments,
             seg_field(s, 0), exp_count, seg_field(s, 2));
    if (mid) $display("[%0d] the rest of the cut packet is expected to give one header error", cycle);
  endtask

  // Start sending a segment
  task automatic begin_router(input int s);
    router_seg = s;
    beat = seg_beat_base[s];
    router_end = seg_beat_base[s] + seg_field(s, 0);
    in_packet = 0;
    draining = 0;
    seg_beats_taken = 0;
    seg_packets = 0;
    wait_applied = -1;
    wait_left = 0;
    wait_index = 0;
    while (wait_index < total_waits && int'(wait_mem[wait_index][63:32]) < beat) begin
      wait_index++;
    end
  endtask

  // Check one status word
  task automatic take_status(input logic [7:0] word);
    if (check_seg < 0) begin
      fail($sformatf("status word %02h before the first reset ended", word));
    end
    if (status_taken >= exp_count) begin
      fail($sformatf("unexpected status word %02h after all %0d of segment %0d", word, exp_count, check_seg + 1));
    end
    if (word !== exp_word[status_taken]) begin
      if (status_taken == 0) fail($sformatf("first status word after reset is %02h, not 01", word));
      fail($sformatf("status word %02h, expected %02h (word %0d of %0d in segment %0d)", word,
                     exp_word[status_taken], status_taken + 1, exp_count, check_seg + 1));
    end

    // Check that a STORE reports done only after its last beat
    if (word == 8'h30) begin
      store_done_words++;
      if (store_done_words > stores_complete) begin
        fail($sformatf("STORE done word before the STORE's last beat (%0d beats taken)", store_beat));
      end
    end

    // Measure the gate intervals
    if (exp_mark[status_taken] == 1 && cycle - last_status_cycle > pass_cycles) begin
      pass_cycles = cycle - last_status_cycle;
    end
    if (exp_mark[status_taken] == 2 && cycle - last_status_cycle > ls2_gate_cycles) begin
      ls2_gate_cycles = cycle - last_status_cycle;
    end
    if (exp_mark[status_taken] != 0) has_marks = 1;

    // Plan a stall for the gate that follows a LOAD or STORE in the first segment
    if (test_name == "lane_select" && check_seg == 0 && (word == 8'h10 || word == 8'h30)) begin
      if (gates_started % 3 == 0) begin
        pass_stall_wait = PASS_STALL_DELAY;
      end else if (gates_started % 3 == 1) begin
        store_stall_at = store_beat + STORE_STALL_BEAT;
        store_stall_cycles = STORE_STALL_CYCLES;
      end else begin
        store_stall_at = store_beat + STORE_BEATS - 1;
        store_stall_cycles = LAST_STALL_CYCLES;
      end
      gates_started++;
    end
    status_taken++;
    $display("[%0d] status %02h (word %0d of %0d)", cycle, word, status_taken, exp_count);
    last_status_cycle = cycle;
  endtask

  // Check one store beat
  task automatic take_store(input logic [255:0] data, input logic last);
    int image;
    int offset;
    logic [255:0] expected;
    if (check_seg < 0) begin
      fail("store beat before the first reset ended");
    end
    if (store_beat >= store_total) begin
      fail($sformatf("unexpected store beat (%0d expected in segment %0d)", store_total, check_seg + 1));
    end
    image = int'(store_map[seg_store_base[check_seg] + store_beat / STORE_BEATS]);
    offset = store_beat % STORE_BEATS;
    expected = image_mem[image * STORE_BEATS + offset];
    if (data !== expected) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          $display("  lane %0d: seen %08h, expected %08h", lane, data[32 * lane +: 32],
                   expected[32 * lane +: 32]);
        end
      end
      fail($sformatf("store %0d beat %0d differs", stores_complete + 1, offset));
    end
    if (last !== (offset == STORE_BEATS - 1)) begin
      fail($sformatf("st_last is %0b on beat %0d of a STORE", last, offset));
    end
    store_beat++;
    if (offset == STORE_BEATS - 1) begin
      stores_complete++;
      $display("[%0d] store %0d of %0d matches", cycle, stores_complete, store_total / STORE_BEATS);
    end
  endtask

  // Take an accepted load beat
  task automatic take_load();
    if (!in_packet && !draining) begin
      if (test_name == "status" && pulses > 0 && !phase_b_over && beat > phase_b_first && beat < phase_b_end
          && exp_offset + seg_packets < exp_count && exp_word[exp_offset + seg_packets][7:4] == 4'he) begin
        full_fifo_errors++;
      end
      seg_packets++;

      // Time a LOAD that is the first beat taken after a reset
      load_timed = 0;
      if (first_after_reset && !in_reset && ld_gap_pct == 0 && packet_mem[beat][31:20] == 12'ha51) begin
        load_timed = 1;
        load_header_cycle = cycle;
      end
    end
    if (load_timed && ld_last && !draining) begin
      load_timed = 0;
      load_take_cycles = cycle - load_header_cycle;
      $display("[%0d] LOAD after reset taken in %0d cycles from its header", cycle, load_take_cycles);
      if (load_take_cycles > LOAD_TAKE_LIMIT) begin
        fail($sformatf("LOAD after reset took %0d cycles from header to last beat, limit %0d", load_take_cycles,
                       LOAD_TAKE_LIMIT));
      end
    end
    in_packet = !ld_last;
    beat++;
    if (!draining) seg_beats_taken++;
    if (first_after_reset && !in_reset) begin
      first_after_reset = 0;
      $display("[%0d] first beat after reset taken in the first ready cycle", cycle);
    end

    // Leave the cut packet at its ld_last
    if (draining && !in_packet) begin
      draining = 0;
      begin_router(next_segment);
      hold_for_window = in_reset && reset_edges < LOAD_ENTRY_EDGES;
    end
  endtask

  // Decide whether the router offers a new beat this cycle
  function automatic bit router_may_offer();
    logic [3:0] kind;
    int value;
    if (hold_for_window) return 0;
    if (draining || first_after_reset) return 1;
    if (beat >= router_end) return 0;

    // Apply this beat's wait once
    while (wait_index < total_waits && int'(wait_mem[wait_index][63:32]) < beat) wait_index++;
    if (wait_index < total_waits && int'(wait_mem[wait_index][63:32]) == beat) begin
      kind = wait_mem[wait_index][31:28];
      value = int'(wait_mem[wait_index][27:0]);
      if (kind == WAIT_CYCLES[3:0]) begin
        if (wait_applied != beat) begin
          wait_applied = beat;
          wait_left = value;
        end
        if (wait_left > 0) begin
          wait_left--;
          return 0;
        end
      end else if (kind == WAIT_STORE_BEATS[3:0]) begin
        if (store_beat < value) return 0;
      end else if (kind == WAIT_STATUS[3:0]) begin
        if (status_taken < value) return 0;
      end
    end
    if (ld_gap_pct > 0 && int'($urandom % 100) < ld_gap_pct) return 0;
    return 1;
  endfunction

  // Check whether this segment's reset is due
  task automatic check_trigger();
    int kind;
    int count;
    bit met;
    kind = seg_field(check_seg, 3);
    count = seg_field(check_seg, 4);
    if (kind == TRIGGER_NONE || in_reset || draining || check_seg != router_seg) return;
    if (!trigger_met) begin
      case (kind)
        TRIGGER_BEATS: met = seg_beats_taken >= count;
        TRIGGER_STORE_BEATS: met = store_beat >= count;
        TRIGGER_STATUS: met = status_taken >= count;
        TRIGGER_CYCLES: met = int'(cycle - last_segment_cycle) >= count;
        default: fail($sformatf("unknown reset trigger %0d in segment %0d", kind, check_seg + 1));
      endcase
      if (!met) return;
      trigger_met = 1;
      trigger_left = seg_field(check_seg, 5);
      if (seg_field(check_seg, 6) > 0) trigger_left += int'($urandom % seg_field(check_seg, 6));
    end
    if (trigger_left > 0) begin
      trigger_left--;
      return;
    end
    start_reset(check_seg + 1, seg_field(check_seg, 7));
  endtask

  task automatic start_reset(input int next, input int length);
    assert_now = 1;
    next_segment = next;
    reset_left = length;
    reset_offset_ns = low_ns * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0);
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

  // Count rising edges for the reset windows
  initial edges = 0;
  always @(posedge clk) edges <= edges + 1;

  // Router, collectors and checks
  initial begin
    logic ld_ready_seen;
    logic st_valid_seen;
    logic st_last_seen;
    logic [255:0] st_data_seen;
    logic stat_valid_seen;
    logic [7:0] stat_data_seen;
    bit ld_fire;
    bit st_fire;
    bit stat_fire;
    bit offer;

    rst_n = 1;
    ld_valid = 0;
    ld_last = 0;
    ld_data = '0;
    st_ready = 0;
    stat_ready = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    idle_cycles = 0;
    tail_cycles = 0;
    fall_edge = 0;
    rise_edge = 0;
    in_reset = 0;
    reset_edges = 0;
    reset_left = 0;
    release_edges = 0;
    resets_done = 0;
    assert_now = 0;
    release_now = 0;
    released_waiting = 0;
    next_segment = 0;
    router_seg = -1;
    beat = 0;
    router_end = 0;
    in_packet = 0;
    draining = 0;
    hold_for_window = 1;
    first_after_reset = 0;
    seg_beats_taken = 0;
    seg_packets = 0;
    wait_index = 0;
    wait_applied = -1;
    wait_left = 0;
    check_seg = -1;
    exp_count = 0;
    exp_offset = 1;
    status_taken = 0;
    last_status_cycle = 0;
    last_segment_cycle = 0;
    store_beat = 0;
    store_total = 0;
    stores_complete = 0;
    store_done_words = 0;
    trigger_met = 0;
    trigger_left = 0;
    st_stalled = 0;
    st_held = '0;
    stat_stalled = 0;
    stat_held = '0;
    pass_cycles = 0;
    ls2_gate_cycles = 0;
    has_marks = 0;
    phase_b_first = -1;
    phase_b_end = -1;
    pulses = 0;
    full_fifo_errors = 0;
    pulse = 0;
    phase_b_over = 0;
    load_timed = 0;
    load_header_cycle = 0;
    load_take_cycles = 0;
    stall_left = 0;
    stall_first_done = 0;
    stall_last_done = 0;
    gates_started = 0;
    pass_stall_wait = -1;
    store_stall_at = -1;
    store_stall_cycles = 0;
    ld_ready_seen = 0;
    st_valid_seen = 0;
    st_last_seen = 0;
    st_data_seen = '0;
    stat_valid_seen = 0;
    stat_data_seen = '0;

    // Read the run's settings and case
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    select_test();
    read_case();
    for (int s = 0; s < segments; s++) begin
      seg_beat_base[s] = s == 0 ? 0 : seg_beat_base[s - 1] + seg_field(s - 1, 0);
      seg_status_base[s] = s == 0 ? 0 : seg_status_base[s - 1] + seg_field(s - 1, 1);
      seg_store_base[s] = s == 0 ? 0 : seg_store_base[s - 1] + seg_field(s - 1, 2);
    end
    for (int w = 0; w < total_waits; w++) begin
      if (wait_mem[w][31:28] == WAIT_STATUS[3:0] && phase_b_first < 0) phase_b_first = int'(wait_mem[w][63:32]);
      else if (wait_mem[w][31:28] == WAIT_STATUS[3:0]) phase_b_end = int'(wait_mem[w][63:32]);
    end
    $display("test %s: case %s, %0d segments, %0d beats, %0d status words, %0d stores, period %0.3f ns, seed %0d",
             test_name, case_dir, segments, total_beats, total_status, total_stores, period_ns, seed);

    // Power-on reset
    start_reset(0, 16);

    // Inputs change and outputs are read at the falling edge, so that neither races the rising edge
    forever begin
      @(negedge clk);
      cycle++;
      if (in_reset) reset_edges = int'(edges - fall_edge);
      if (!in_reset && released_waiting) release_edges = int'(edges - rise_edge);

      // Take the transfers of the last rising edge
      ld_fire = ld_valid && ld_ready_seen === 1'b1;
      st_fire = st_valid_seen === 1'b1 && st_ready && check_seg >= 0;
      stat_fire = stat_valid_seen === 1'b1 && stat_ready && check_seg >= 0;
      if (ld_fire) take_load();
      if (st_fire) take_store(st_data_seen, st_last_seen);
      if (stat_fire) take_status(stat_data_seen);
      st_stalled = !in_reset && check_seg >= 0 && st_valid_seen === 1'b1 && !st_ready;
      stat_stalled = !in_reset && check_seg >= 0 && stat_valid_seen === 1'b1 && !stat_ready;
      st_held = {st_last_seen, st_data_seen};
      stat_held = stat_data_seen;

      // Read the outputs for the next rising edge
      ld_ready_seen = ld_ready;
      st_valid_seen = st_valid;
      st_last_seen = st_last;
      st_data_seen = st_data;
      stat_valid_seen = stat_valid;
      stat_data_seen = stat_data;

      // Check the ports around reset
      if (in_reset && reset_edges >= LOAD_ENTRY_EDGES && ld_ready_seen !== 1'b0) begin
        fail($sformatf("ld_ready is %b after edge %0d of reset", ld_ready_seen, reset_edges));
      end
      if (in_reset && reset_edges >= STREAM_ENTRY_EDGES && st_valid_seen !== 1'b0) begin
        fail($sformatf("st_valid is %b after edge %0d of reset", st_valid_seen, reset_edges));
      end
      if (in_reset && reset_edges >= STREAM_ENTRY_EDGES && stat_valid_seen !== 1'b0) begin
        fail($sformatf("stat_valid is %b after edge %0d of reset", stat_valid_seen, reset_edges));
      end
      if (!in_reset && released_waiting && release_edges < READY_EARLIEST_EDGE && ld_ready_seen !== 1'b0) begin
        fail($sformatf("ld_ready rose at edge R%0d, before the logic behind it left reset", release_edges));
      end
      if (!in_reset && released_waiting && release_edges > READY_LATEST_CYCLES) begin
        fail($sformatf("ld_ready still low %0d cycles after rst_n rose", release_edges));
      end

      // Check that held outputs stay stable
      if (!in_reset && check_seg >= 0) begin
        if (st_stalled && (st_valid_seen !== 1'b1 || {st_last_seen, st_data_seen} !== st_held)) begin
          fail("st_valid, st_last or st_data changed while st_ready was low");
        end
        if (stat_stalled && (stat_valid_seen !== 1'b1 || stat_data_seen !== stat_held)) begin
          fail("stat_valid or stat_data changed while stat_ready was low");
        end
      end

      // Switch the checks to the next segment once the entry window has passed
      if (in_reset && reset_edges == STREAM_ENTRY_EDGES) begin
        if (check_seg >= 0) begin
          $display("[%0d] reset: segment %0d stopped after %0d status words and %0d store beats", cycle,
                   check_seg + 1, status_taken, store_beat);
        end
        begin_check(next_segment, draining);
        last_segment_cycle = cycle;
        if (hold_for_window && !draining) hold_for_window = 0;
        if (router_seg < 0) begin_router(next_segment);
      end

      // Count the reset, or look for the next one
      if (in_reset) begin
        reset_left--;
        if (reset_left == 0) release_now = 1;
      end else if (check_seg >= 0) begin
        check_trigger();
      end

      // Watch for hangs
      if (ld_fire || st_fire || stat_fire || in_reset) idle_cycles = 0;
      else idle_cycles++;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles: beat %0d of %0d, status %0d of %0d, store beats %0d of %0d",
                       IDLE_LIMIT, beat, router_end, status_taken, exp_count, store_beat, store_total));
      end
      if (cycle > CYCLE_LIMIT) fail("cycle limit reached");
      if (cycle % 50000 == 0) begin
        $display("[%0d] running: beat %0d, status %0d, store beats %0d", cycle, beat, status_taken, store_beat);
      end

      // Drive st_ready, with the stalls of the store_stall run
      if (test_name == "store_stall") begin
        if (!stall_first_done && store_beat == 100) begin
          stall_first_done = 1;
          stall_left = 2000;
          $display("[%0d] st_ready low for 2000 cycles at beat 100", cycle);
        end
        if (!stall_last_done && store_beat == 2 * STORE_BEATS - 1) begin
          stall_last_done = 1;
          stall_left = 1000;
          $display("[%0d] st_ready low for 1000 cycles at the last beat, LOAD queued", cycle);
        end
      end
      if (test_name == "lane_select" && !in_reset) begin
        if (pass_stall_wait == 0) begin
          stall_left = PASS_STALL_CYCLES;
          $display("[%0d] st_ready low for %0d cycles from inside the gate, STORE queued", cycle, stall_left);
        end
        if (pass_stall_wait >= 0) pass_stall_wait--;
        if (store_stall_at >= 0 && store_beat == store_stall_at) begin
          store_stall_at = -1;
          stall_left = store_stall_cycles;
          $display("[%0d] st_ready low for %0d cycles at store beat %0d", cycle, stall_left, store_beat % STORE_BEATS);
        end
      end
      if (stall_left > 0) begin
        stall_left--;
        st_ready = 0;
      end else begin
        st_ready = int'($urandom % 100) < st_ready_pct;
      end

      // Drive stat_ready, with the FIFO filling of the status run
      if (test_name == "status") begin
        pulse = 0;
        if (cycle < STATUS_HOLD_CYCLES) begin
          stat_ready = 0;
        end else if (!phase_b_over && (beat > phase_b_first || beat == phase_b_first && ld_valid)) begin

          // Keep the FIFO full until the last bad packet has met it, then drain
          if (idle_cycles >= PULSE_IDLE_CYCLES && beat >= phase_b_end) begin
            phase_b_over = 1;
            $display("[%0d] draining the status FIFO", cycle);
          end else if (idle_cycles >= PULSE_IDLE_CYCLES) begin
            pulse = 1;
            pulses++;
            idle_cycles = 0;
            if (pulses == 1) $display("[%0d] status FIFO full, draining one word at each stall", cycle);
          end
          stat_ready = pulse;
        end else begin
          stat_ready = 1;
        end
      end else begin
        stat_ready = int'($urandom % 100) < stat_ready_pct;
      end

      // Offer the next beat, or hold the one not yet taken
      offer = ld_valid && !ld_fire;
      if (!offer && router_seg >= 0 && (draining || beat < router_end)) offer = router_may_offer();
      if (offer) begin
        ld_valid = 1;
        ld_last = packet_mem[beat][256];
        ld_data = packet_mem[beat][255:0];
      end else begin
        ld_valid = 0;
      end
      if (!in_reset && released_waiting && ld_ready_seen === 1'b1) begin
        released_waiting = 0;
        if (!ld_valid) fail("the router was not offering a beat when ld_ready rose after reset");
        $display("[%0d] ld_ready at edge R%0d after reset, beat offered at once", cycle, release_edges);
      end

      // Finish after the last segment
      if (check_seg == segments - 1 && router_seg == segments - 1 && !in_reset && !draining
          && beat >= router_end && status_taken == exp_count && store_beat == store_total) begin
        tail_cycles++;
        if (tail_cycles > TAIL_CYCLES) begin
          if (test_name == "status") begin
            if (pulses == 0 || full_fifo_errors < 2) fail("the status FIFO never filled while a pass ran");
            $display("status FIFO: %0d stalls drained one word each, %0d bad packets met a full FIFO", pulses,
                     full_fifo_errors);
          end
          if (has_marks) begin
            $display("FIGURE pass_cycles %0d", pass_cycles);
            $display("FIGURE ls2_gate_cycles %0d", ls2_gate_cycles);
          end
          $display("%s: %0d cycles, %0d resets", test_name, cycle, resets_done);
          $display("BENCH PASS");
          $finish;
        end
      end else begin
        tail_cycles = 0;
      end

      // Assert or release reset inside the low phase of the clock
      if (assert_now) begin
        assert_now = 0;
        #(reset_offset_ns);
        rst_n = 0;
        fall_edge = edges;
        in_reset = 1;
        reset_edges = 0;
        released_waiting = 0;
        first_after_reset = 1;
        if (router_seg >= 0) begin
          if (in_packet) $display("[%0d] rst_n falls for %0d cycles, router inside a packet", cycle, reset_left);
          else $display("[%0d] rst_n falls for %0d cycles", cycle, reset_left);
        end
        if (in_packet) begin
          draining = 1;
        end else begin
          ld_valid = 0;
          hold_for_window = 1;
          if (router_seg >= 0) begin_router(next_segment);
        end
      end else if (release_now) begin
        release_now = 0;
        #(reset_offset_ns);
        rst_n = 1;
        rise_edge = edges;
        in_reset = 0;
        release_edges = 0;
        released_waiting = 1;
        resets_done++;
      end
    end
  end

endmodule
