// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam int WORDS = 256;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Device under test, in shift mode with every other input held
`ifdef SCAN_CLUSTER
  logic         ld_ready;
  logic         st_valid;
  logic         st_last;
  logic [255:0] st_data;
  logic         stat_valid;
  logic [7:0]   stat_data;

  svu_cluster dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ld_valid   (1'b0),
    .ld_last    (1'b0),
    .ld_data    (256'd0),
    .ld_ready   (ld_ready),
    .st_valid   (st_valid),
    .st_last    (st_last),
    .st_data    (st_data),
    .st_ready   (1'b0),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic        sts_idle;
  logic        sts_done;
  logic        wout_valid;
  logic [31:0] wout_data;

  svu_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ctl_start   (1'b0),
    .ctl_op      (3'd0),
    .ctl_t0      (4'd0),
    .ctl_t1      (4'd0),
    .ctl_ls_slot (1'b0),
    .ctl_side    (1'b0),
    .ctl_hold    (1'b0),
    .ctl_abort   (1'b0),
    .sts_idle    (sts_idle),
    .sts_done    (sts_done),
    .ub_valid    (1'b0),
    .ub_data     (64'd0),
    .win_valid   (1'b0),
    .win_data    (32'd0),
    .wout_valid  (wout_valid),
    .wout_data   (wout_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Bank access by hierarchical name, written by the check script from the netlist
  `include "scan_banks.svh"

  // Chain table: bit 31 is the inversion parity, the rest the number of flops
  logic [31:0] chain_table [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [31:0]       bank_image [BANKS][WORDS];

  int longest;
  int flush_cycles;
  int total_cycles;
  int seed;
  int flush_errors [CHAINS];
  int random_errors [CHAINS];
  int first_error [CHAINS];
  int bank_errors;
  int failures;
  string chain_file;
  logic [31:0] word;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  initial begin
    scan_en = 1'b1;
    scan_in = '0;

    // Read the chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) chain_table[c] = '0;
    $readmemh(chain_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_table[c][30:0]);
      parity[c] = chain_table[c][31];
      if (length[c] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %s", c, chain_file);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      flush_errors[c] = 0;
      random_errors[c] = 0;
      first_error[c] = -1;
    end

    // Shift a 0101 flush through the longest chain, then random bits, then let the random bits out
    flush_cycles = longest + 8;
    total_cycles = 2 * flush_cycles + longest + 8;
    if (total_cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the testbench limit", longest);
      $finish;
    end
    void'($urandom(seed));
    for (int t = 0; t < total_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[t][c] = t < flush_cycles ? t[0] : 1'($urandom);
      end
    end
    $display("%0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAINS, longest, total_cycles, seed);

    // Preload the banks
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        bank_image[b][w] = $urandom;
        word = bank_image[b][w];
        access_bank(b, w, 1'b1, word);
      end
    end
    $display("preloaded %0d banks of %0d words", BANKS, WORDS);

    // Shift, comparing each output with the bit that entered its chain length cycles before
    for (int t = 0; t < total_cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && scan_out[c] !== (pattern[t - length[c]][c] ^ parity[c])) begin
          if (t - length[c] < flush_cycles) flush_errors[c]++;
          else random_errors[c]++;
          if (first_error[c] < 0) first_error[c] = t;
        end
      end
      scan_in = pattern[t];
      if (t % 1000 == 0) $display("cycle %0d of %0d", t, total_cycles);
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (flush_errors[c] == 0 && random_errors[c] == 0) begin
        $display("chain %0d: %0d flops, parity %0d, flush and random pattern match", c, length[c], parity[c]);
      end else begin
        failures++;
        $display("chain %0d: %0d flops, parity %0d, %0d flush and %0d random bits differ, first at cycle %0d",
                 c, length[c], parity[c], flush_errors[c], random_errors[c], first_error[c]);
      end
    end

    // Compare the banks with their preload
    bank_errors = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        access_bank(b, w, 1'b0, word);
        if (word !== bank_image[b][w]) begin
          if (bank_errors < 8) $display("bank %0d word %0d: %08h after shift, %08h before", b, w, word, bank_image[b][w]);
          bank_errors++;
        end
      end
    end
    $display("banks: %0d of %0d words changed during shift", bank_errors, BANKS * WORDS);

    if (failures == 0 && bank_errors == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains differ, %0d bank words changed", failures, CHAINS, bank_errors);
    $finish;
  end

endmodule
