// Paternoster-SVU lane

module svu_lane #(
  parameter int NUM_PE = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_start,
  input  logic [2:0]  ctl_op,
  input  logic [3:0]  ctl_t0,
  input  logic [3:0]  ctl_t1,
  input  logic        ctl_ls_slot,
  input  logic        ctl_side,
  input  logic        ctl_hold,
  input  logic        ctl_abort,
  output logic        sts_idle,
  output logic        sts_done,

  input  logic        ub_valid,
  input  logic [63:0] ub_data,

  input  logic        win_valid,
  input  logic [31:0] win_data,
  output logic        wout_valid,
  output logic [31:0] wout_data,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  logic                    reset;
  logic                    pass_start;
  logic [2:0]              pass_op;
  logic [3:0]              target0;
  logic [3:0]              target1;
  logic                    side;
  logic                    load_mode;
  logic                    tile_mode;
  logic                    split_mode;
  logic                    quad_mode;
  logic                    send_mode;

  logic                    read_request;
  logic [1:0]              read_step;
  logic [1:0]              read_slot;
  logic                    read_half;
  logic                    read_advance;
  logic                    read_last;
  logic                    write_request;
  logic [1:0]              write_step;
  logic                    write_advance;
  logic                    write_received;
  logic                    send_result;
  logic [9:0]              read_address;
  logic [9:0]              write_address;

  logic [NUM_PE-1:0]       issue_valid;
  logic [NUM_PE-1:0]       issue_first;
  logic [NUM_PE-1:0]       issue_last;
  logic [NUM_PE-1:0][1:0]  issue_row;
  logic [NUM_PE-1:0]       issue_partner;
  logic [NUM_PE-1:0]       issue_half;
  logic [NUM_PE-1:0][1:0]  issue_index;
  logic [NUM_PE-1:0][3:0]  issue_coefficient;

  logic [3:0]              bank_enable;
  logic [3:0]              bank_write;
  logic [3:0][7:0]         bank_address;
  logic [31:0]             bank_write_data;
  logic [3:0][31:0]        bank_read_data;

  logic                    word_valid;
  logic [1:0]              word_step;
  logic                    word_half;
  logic                    word_last;
  logic [31:0]             word_data;
  logic                    word_in_valid;
  logic [31:0]             word_in;

  logic [NUM_PE-1:0][31:0] operand;
  logic [NUM_PE-1:0][31:0] coefficient;
  logic [NUM_PE-1:0]       result_valid;
  logic [NUM_PE-1:0][1:0]  result_row;
  logic [NUM_PE-1:0][31:0] result;
  logic [31:0]             result_word;

  // Pass control
  svu_lane_ctrl #(
    .NUM_PE (NUM_PE)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctl_start         (ctl_start),
    .ctl_op            (ctl_op),
    .ctl_t0            (ctl_t0),
    .ctl_t1            (ctl_t1),
    .ctl_ls_slot       (ctl_ls_slot),
    .ctl_side          (ctl_side),
    .ctl_hold          (ctl_hold),
    .ctl_abort         (ctl_abort),
    .sts_idle          (sts_idle),
    .sts_done          (sts_done),
    .reset             (reset),
    .pass_start        (pass_start),
    .pass_op           (pass_op),
    .target0           (target0),
    .target1           (target1),
    .side              (side),
    .load_mode         (load_mode),
    .tile_mode         (tile_mode),
    .split_mode        (split_mode),
    .quad_mode         (quad_mode),
    .send_mode         (send_mode),
    .word_in_valid     (word_in_valid),
    .word_valid        (word_valid),
    .word_last         (word_last),
    .read_request      (read_request),
    .read_step         (read_step),
    .read_slot         (read_slot),
    .read_half         (read_half),
    .read_advance      (read_advance),
    .read_last         (read_last),
    .write_request     (write_request),
    .write_step        (write_step),
    .write_advance     (write_advance),
    .write_received    (write_received),
    .send_result       (send_result),
    .issue_valid       (issue_valid),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_row         (issue_row),
    .issue_partner     (issue_partner),
    .issue_half        (issue_half),
    .issue_index       (issue_index),
    .issue_coefficient (issue_coefficient)
  );

  // Address sequences
  svu_lane_agen u_agen (
    .clk           (clk),
    .pass_start    (pass_start),
    .pass_op       (pass_op),
    .target0       (target0),
    .target1       (target1),
    .side          (side),
    .read_advance  (read_advance),
    .read_slot     (read_slot),
    .write_advance (write_advance),
    .write_step    (write_step),
    .read_address  (read_address),
    .write_address (write_address)
  );

  // Bank crossbar and word ports
  svu_bank_xbar u_xbar (
    .clk             (clk),
    .reset           (reset),
    .load_mode       (load_mode),
    .quad_mode       (quad_mode),
    .send_mode       (send_mode),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_step       (read_step),
    .read_half       (read_half),
    .read_last       (read_last),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_received  (write_received),
    .send_result     (send_result),
    .result_word     (result_word),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .word_valid      (word_valid),
    .word_step       (word_step),
    .word_half       (word_half),
    .word_last       (word_last),
    .word_data       (word_data),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .wout_valid      (wout_valid),
    .wout_data       (wout_data),
    .word_in_valid   (word_in_valid),
    .word_in         (word_in)
  );

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    svu_sram_256x32 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // Tile register file
  svu_tile_rf #(
    .NUM_PE (NUM_PE)
  ) u_tile_rf (
    .clk             (clk),
    .reset           (reset),
    .tile_mode       (tile_mode),
    .split_mode      (split_mode),
    .quad_mode       (quad_mode),
    .read_valid      (word_valid),
    .read_step       (word_step),
    .read_half       (word_half),
    .read_data       (word_data),
    .word_in         (word_in),
    .operand_partner (issue_partner),
    .operand_half    (issue_half),
    .operand_index   (issue_index),
    .operand         (operand),
    .result_valid    (result_valid),
    .result_row      (result_row),
    .result          (result),
    .write_row       (write_step),
    .result_word     (result_word)
  );

  // Unitary copy
  svu_ucopy #(
    .NUM_PE (NUM_PE)
  ) u_ucopy (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ub_valid          (ub_valid),
    .ub_data           (ub_data),
    .coefficient_index (issue_coefficient),
    .coefficient       (coefficient)
  );

  // Processing elements
  for (genvar p = 0; p < NUM_PE; p++) begin : g_pe
    svu_pe u_pe (
      .clk          (clk),
      .reset        (reset),
      .mac_valid    (issue_valid[p]),
      .mac_first    (issue_first[p]),
      .mac_last     (issue_last[p]),
      .mac_row      (issue_row[p]),
      .amplitude    (operand[p]),
      .coefficient  (coefficient[p]),
      .result_valid (result_valid[p]),
      .result_row   (result_row[p]),
      .result       (result[p])
    );
  end

endmodule
