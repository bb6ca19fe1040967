// Four-state reset testbench

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int  LANES = 8;

  logic         clk;
  logic         rst_n;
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
    .ld_valid   (1'b0),
    .ld_last    (1'b0),
    .ld_data    (256'd0),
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

  // Control outputs of the top and of every lane
  localparam int CONTROLS = 4 + 3 * LANES;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control[3:0] = {stat_valid, st_last, st_valid, ld_ready};
  assign control[4 + 0 * 3 +: 3] = {dut.u_lane0.wout_valid, dut.u_lane0.sts_done, dut.u_lane0.sts_idle};
  assign control[4 + 1 * 3 +: 3] = {dut.u_lane1.wout_valid, dut.u_lane1.sts_done, dut.u_lane1.sts_idle};
  assign control[4 + 2 * 3 +: 3] = {dut.u_lane2.wout_valid, dut.u_lane2.sts_done, dut.u_lane2.sts_idle};
  assign control[4 + 3 * 3 +: 3] = {dut.u_lane3.wout_valid, dut.u_lane3.sts_done, dut.u_lane3.sts_idle};
  assign control[4 + 4 * 3 +: 3] = {dut.u_lane4.wout_valid, dut.u_lane4.sts_done, dut.u_lane4.sts_idle};
  assign control[4 + 5 * 3 +: 3] = {dut.u_lane5.wout_valid, dut.u_lane5.sts_done, dut.u_lane5.sts_idle};
  assign control[4 + 6 * 3 +: 3] = {dut.u_lane6.wout_valid, dut.u_lane6.sts_done, dut.u_lane6.sts_idle};
  assign control[4 + 7 * 3 +: 3] = {dut.u_lane7.wout_valid, dut.u_lane7.sts_done, dut.u_lane7.sts_idle};

  int  reset_cycles;
  int  check_cycles;
  int  unknown_before;
  int  first_unknown [CONTROLS];
  int  last_unknown [CONTROLS];
  int  bad;
  int  ready_cycle;
  int  word_cycle;
  logic [7:0] first_word;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  initial begin
    control_name[0] = "ld_ready";
    control_name[1] = "st_valid";
    control_name[2] = "st_last";
    control_name[3] = "stat_valid";
    for (int lane = 0; lane < LANES; lane++) begin
      control_name[4 + 3 * lane] = $sformatf("u_lane%0d.sts_idle", lane);
      control_name[5 + 3 * lane] = $sformatf("u_lane%0d.sts_done", lane);
      control_name[6 + 3 * lane] = $sformatf("u_lane%0d.wout_valid", lane);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
      last_unknown[i] = -1;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 64;
    ready_cycle = -1;
    word_cycle = -1;
    first_word = 'x;

    // Start from the power-up state, which is unknown everywhere
    rst_n = 1'b1;
    #(PERIOD_NS / 8);
    unknown_before = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) unknown_before++;
    end
    $display("before reset: %0d of %0d control outputs unknown", unknown_before, CONTROLS);

    // Hold reset for the given number of clock cycles, changing rst_n between edges
    #(PERIOD_NS / 8);
    rst_n = 1'b0;
    $display("rst_n low at %0.3f ns for %0d cycles", $realtime, reset_cycles);
    #(reset_cycles * PERIOD_NS);
    rst_n = 1'b1;
    $display("rst_n high at %0.3f ns, checking %0d cycles", $realtime, check_cycles);

    // Check every control output once a cycle after the release
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (first_unknown[i] < 0) first_unknown[i] = cycle;
          last_unknown[i] = cycle;
        end
      end
      if (ready_cycle < 0 && ld_ready === 1'b1) ready_cycle = cycle;
      if (word_cycle < 0 && stat_valid === 1'b1) begin
        word_cycle = cycle;
        first_word = stat_data;
      end
      if (cycle % 16 == 0) begin
        $display("cycle R+%0d: ld_ready %b st_valid %b st_last %b stat_valid %b, lanes idle %b", cycle, ld_ready,
                 st_valid, st_last, stat_valid, {dut.u_lane7.sts_idle, dut.u_lane6.sts_idle, dut.u_lane5.sts_idle,
                 dut.u_lane4.sts_idle, dut.u_lane3.sts_idle, dut.u_lane2.sts_idle, dut.u_lane1.sts_idle,
                 dut.u_lane0.sts_idle});
      end
    end

    // Report
    bad = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        bad++;
        $display("unknown: %s from cycle R+%0d to R+%0d", control_name[i], first_unknown[i], last_unknown[i]);
      end
    end
    if (ready_cycle >= 0) $display("ld_ready first 1 at cycle R+%0d", ready_cycle);
    else $display("ld_ready stayed low");
    if (word_cycle >= 0) $display("first status word %02h at cycle R+%0d", first_word, word_cycle);
    else $display("no status word");

    if (unknown_before == 0) $display("RESET FOUR-STATE FAIL: no control output was unknown before reset");
    else if (bad > 0) $display("RESET FOUR-STATE FAIL: %0d of %0d control outputs unknown after reset", bad, CONTROLS);
    else $display("RESET FOUR-STATE PASS: %0d control outputs known for %0d cycles after a %0d-cycle reset", CONTROLS,
                  check_cycles, reset_cycles);
    $finish;
  end

endmodule
