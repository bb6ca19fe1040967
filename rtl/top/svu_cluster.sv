// Cluster top

module svu_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [255:0] ld_data,
  output logic         ld_ready,
  output logic         st_valid,
  output logic         st_last,
  output logic [255:0] st_data,
  input  logic         st_ready,
  output logic         stat_valid,
  output logic [7:0]   stat_data,
  input  logic         stat_ready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             rst_sync_n;
  logic             rst_a_q;
  logic             rst_b_q;
  logic             rst_hub_q;
  logic [7:0]       lane_rst_q;

  logic [31:0]      in_word;
  logic [4:0]       in_tag;
  logic             head_valid;
  logic             head_last;
  logic [4:0]       head_tag;
  logic [255:0]     head_data;
  logic             head_pop;
  logic             load_enable;

  logic             cmd_valid;
  logic [1:0]       cmd_op;
  logic [3:0]       cmd_t0;
  logic [3:0]       cmd_t1;
  logic             cmd_take;
  logic             seq_idle;
  logic             load_go;
  logic             load_valid;
  logic             load_abort;
  logic             load_overrun;

  logic             unitary_full;
  logic             unitary_write;
  logic             unitary_beat;
  logic             unitary_commit;
  logic             unitary_swap;
  logic             broadcast_done;

  logic             xbar_load;
  logic             xbar_exchange;
  logic [1:0]       xbar_bit;
  logic             xbar_quad;
  logic             xbar_quad_start;
  logic [1:0]       xbar_second_bit;
  logic [7:0]       word_valid;
  logic [255:0]     word_data;

  logic             store_start;
  logic             store_mode;
  logic             store_hold;
  logic             store_sent;

  logic             status_reserve;
  logic             status_push;
  logic [7:0]       status_word;
  logic             status_room;
  logic             error_push;
  logic [7:0]       error_word;

  logic [7:0]       ctl_start;
  logic [7:0][2:0]  ctl_op;
  logic [7:0][3:0]  ctl_t0;
  logic [7:0][3:0]  ctl_t1;
  logic [7:0]       ctl_ls_slot;
  logic [7:0]       ctl_side;
  logic [7:0]       ctl_hold;
  logic [7:0]       ctl_abort;
  logic [7:0]       sts_idle;
  logic [7:0]       sts_done;
  logic [7:0]       ub_valid;
  logic [7:0][63:0] ub_data;
  logic [7:0]       win_valid;
  logic [7:0][31:0] win_data;
  logic [7:0]       wout_valid;
  logic [7:0][31:0] wout_data;

  // Synchronize the reset
  svu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // Delay the reset by two plain stages, then one more for the hub and for each lane. Each lane's reset
  // register also resets the hub's copies of that lane's ub_ and ctl_ feed registers.
  // ld_ready resets from the second stage so that it is low before any logic behind it is in reset.
  always_ff @(posedge clk) begin
    rst_a_q    <= rst_sync_n;
    rst_b_q    <= rst_a_q;
    rst_hub_q  <= rst_b_q;
    lane_rst_q <= {8{rst_b_q}};
  end

  svu_ld_if u_ld_if (
    .clk        (clk),
    .port_rst_n (rst_b_q),
    .rst_n      (rst_hub_q),
    .scan_en    (scan_en),
    .enable     (load_enable),
    .ld_valid   (ld_valid),
    .ld_last    (ld_last),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .in_word    (in_word),
    .in_tag     (in_tag),
    .head_valid (head_valid),
    .head_last  (head_last),
    .head_tag   (head_tag),
    .head_data  (head_data),
    .pop        (head_pop)
  );

  svu_cfg_decoder u_cfg_decoder (
    .clk            (clk),
    .rst_n          (rst_hub_q),
    .in_word        (in_word),
    .in_tag         (in_tag),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .head_tag       (head_tag),
    .head_targets   (head_data[19:12]),
    .pop            (head_pop),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_t0         (cmd_t0),
    .cmd_t1         (cmd_t1),
    .cmd_take       (cmd_take),
    .seq_idle       (seq_idle),
    .load_go        (load_go),
    .load_valid     (load_valid),
    .load_abort     (load_abort),
    .load_overrun   (load_overrun),
    .unitary_full   (unitary_full),
    .unitary_write  (unitary_write),
    .unitary_beat   (unitary_beat),
    .unitary_commit (unitary_commit),
    .error_room     (status_room),
    .error_push     (error_push),
    .error_word     (error_word)
  );

  svu_ustore u_ustore (
    .clk            (clk),
    .rst_n          (rst_hub_q),
    .lane_rst_n     (lane_rst_q),
    .scan_en        (scan_en),
    .write          (unitary_write),
    .write_beat     (unitary_beat),
    .write_data     (head_data),
    .commit         (unitary_commit),
    .full           (unitary_full),
    .swap           (unitary_swap),
    .broadcast_done (broadcast_done),
    .ub_valid       (ub_valid),
    .ub_data        (ub_data)
  );

  svu_pass_seq u_pass_seq (
    .clk             (clk),
    .rst_n           (rst_hub_q),
    .lane_rst_n      (lane_rst_q),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_t0          (cmd_t0),
    .cmd_t1          (cmd_t1),
    .cmd_take        (cmd_take),
    .seq_idle        (seq_idle),
    .load_enable     (load_enable),
    .load_go         (load_go),
    .load_abort      (load_abort),
    .load_overrun    (load_overrun),
    .unitary_full    (unitary_full),
    .unitary_swap    (unitary_swap),
    .broadcast_done  (broadcast_done),
    .xbar_load       (xbar_load),
    .xbar_exchange   (xbar_exchange),
    .xbar_bit        (xbar_bit),
    .xbar_quad       (xbar_quad),
    .xbar_quad_start (xbar_quad_start),
    .xbar_second_bit (xbar_second_bit),
    .store_start     (store_start),
    .store_mode      (store_mode),
    .store_hold      (store_hold),
    .store_sent      (store_sent),
    .status_reserve  (status_reserve),
    .status_push     (status_push),
    .status_word     (status_word),
    .status_room     (status_room),
    .sts_done        (sts_done),
    .sts_idle        (sts_idle),
    .ctl_start       (ctl_start),
    .ctl_op          (ctl_op),
    .ctl_t0          (ctl_t0),
    .ctl_t1          (ctl_t1),
    .ctl_ls_slot     (ctl_ls_slot),
    .ctl_side        (ctl_side),
    .ctl_hold        (ctl_hold),
    .ctl_abort       (ctl_abort)
  );

  svu_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_hub_q),
    .wout_valid    (wout_valid),
    .wout_data     (wout_data),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .load_mode     (xbar_load),
    .exchange_mode (xbar_exchange),
    .lane_bit      (xbar_bit),
    .quad_mode     (xbar_quad),
    .quad_start    (xbar_quad_start),
    .second_bit    (xbar_second_bit),
    .load_valid    (load_valid),
    .load_data     (head_data),
    .word_valid    (word_valid),
    .word_data     (word_data)
  );

  svu_st_if u_st_if (
    .clk         (clk),
    .rst_n       (rst_hub_q),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .store_mode  (store_mode),
    .store_start (store_start),
    .store_hold  (store_hold),
    .store_sent  (store_sent),
    .st_valid    (st_valid),
    .st_last     (st_last),
    .st_data     (st_data),
    .st_ready    (st_ready)
  );

  svu_status u_status (
    .clk        (clk),
    .rst_n      (rst_hub_q),
    .reserve    (status_reserve),
    .seq_push   (status_push),
    .seq_word   (status_word),
    .error_push (error_push),
    .error_word (error_word),
    .room       (status_room),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (stat_ready)
  );

  // Lanes
  svu_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_q[0]),
    .ctl_start   (ctl_start[0]),
    .ctl_op      (ctl_op[0]),
    .ctl_t0      (ctl_t0[0]),
    .ctl_t1      (ctl_t1[0]),
    .ctl_ls_slot (ctl_ls_slot[0]),
    .ctl_side    (ctl_side[0]),
    .ctl_hold    (ctl_hold[0]),
    .ctl_abort   (ctl_abort[0]),
    .sts_idle    (sts_idle[0]),
    .sts_done    (sts_done[0]),
    .ub_valid    (ub_valid[0]),
    .ub_data     (ub_data[0]),
    .win_valid   (win_valid[0]),
    .win_data    (win_data[0]),
    .wout_valid  (wout_valid[0]),
    .wout_data   (wout_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  svu_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_q[1]),
    .ctl_start   (ctl_start[1]),
    .ctl_op      (ctl_op[1]),
    .ctl_t0      (ctl_t0[1]),
    .ctl_t1      (ctl_t1[1]),
    .ctl_ls_slot (ctl_ls_slot[1]),
    .ctl_side    (ctl_side[1]),
    .ctl_hold    (ctl_hold[1]),
    .ctl_abort   (ctl_abort[1]),
    .sts_idle    (sts_idle[1]),
    .sts_done    (sts_done[1]),
    .ub_valid    (ub_valid[1]),
    .ub_data     (ub_data[1]),
    .win_valid   (win_valid[1]),
    .win_data    (win_data[1]),
    .wout_valid  (wout_valid[1]),
    .wout_data   (wout_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  svu_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_q[2]),
    .ctl_start   (ctl_start[2]),
    .ctl_op      (ctl_op[2]),
    .ctl_t0      (ctl_t0[2]),
    .ctl_t1      (ctl_t1[2]),
    .ctl_ls_slot (ctl_ls_slot[2]),
    .ctl_side    (ctl_side[2]),
    .ctl_hold    (ctl_hold[2]),
    .ctl_abort   (ctl_abort[2]),
    .sts_idle    (sts_idle[2]),
    .sts_done    (sts_done[2]),
    .ub_valid    (ub_valid[2]),
    .ub_data     (ub_data[2]),
    .win_valid   (win_valid[2]),
    .win_data    (win_data[2]),
    .wout_valid  (wout_valid[2]),
    .wout_data   (wout_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  svu_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_q[3]),
    .ctl_start   (ctl_start[3]),
    .ctl_op      (ctl_op[3]),
    .ctl_t0      (ctl_t0[3]),
    .ctl_t1      (ctl_t1[3]),
    .ctl_ls_slot (ctl_ls_slot[3]),
    .ctl_side    (ctl_side[3]),
    .ctl_hold    (ctl_hold[3]),
    .ctl_abort   (ctl_abort[3]),
    .sts_idle    (sts_idle[3]),
    .sts_done    (sts_done[3]),
    .ub_valid    (ub_valid[3]),
    .ub_data     (ub_data[3]),
    .win_valid   (win_valid[3]),
    .win_data    (win_data[3]),
    .wout_valid  (wout_valid[3]),
    .wout_data   (wout_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  svu_lane u_lane4 (
    .clk         (clk),
    .rst_n       (lane_rst_q[4]),
    .ctl_start   (ctl_start[4]),
    .ctl_op      (ctl_op[4]),
    .ctl_t0      (ctl_t0[4]),
    .ctl_t1      (ctl_t1[4]),
    .ctl_ls_slot (ctl_ls_slot[4]),
    .ctl_side    (ctl_side[4]),
    .ctl_hold    (ctl_hold[4]),
    .ctl_abort   (ctl_abort[4]),
    .sts_idle    (sts_idle[4]),
    .sts_done    (sts_done[4]),
    .ub_valid    (ub_valid[4]),
    .ub_data     (ub_data[4]),
    .win_valid   (win_valid[4]),
    .win_data    (win_data[4]),
    .wout_valid  (wout_valid[4]),
    .wout_data   (wout_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  svu_lane u_lane5 (
    .clk         (clk),
    .rst_n       (lane_rst_q[5]),
    .ctl_start   (ctl_start[5]),
    .ctl_op      (ctl_op[5]),
    .ctl_t0      (ctl_t0[5]),
    .ctl_t1      (ctl_t1[5]),
    .ctl_ls_slot (ctl_ls_slot[5]),
    .ctl_side    (ctl_side[5]),
    .ctl_hold    (ctl_hold[5]),
    .ctl_abort   (ctl_abort[5]),
    .sts_idle    (sts_idle[5]),
    .sts_done    (sts_done[5]),
    .ub_valid    (ub_valid[5]),
    .ub_data     (ub_data[5]),
    .win_valid   (win_valid[5]),
    .win_data    (win_data[5]),
    .wout_valid  (wout_valid[5]),
    .wout_data   (wout_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  svu_lane u_lane6 (
    .clk         (clk),
    .rst_n       (lane_rst_q[6]),
    .ctl_start   (ctl_start[6]),
    .ctl_op      (ctl_op[6]),
    .ctl_t0      (ctl_t0[6]),
    .ctl_t1      (ctl_t1[6]),
    .ctl_ls_slot (ctl_ls_slot[6]),
    .ctl_side    (ctl_side[6]),
    .ctl_hold    (ctl_hold[6]),
    .ctl_abort   (ctl_abort[6]),
    .sts_idle    (sts_idle[6]),
    .sts_done    (sts_done[6]),
    .ub_valid    (ub_valid[6]),
    .ub_data     (ub_data[6]),
    .win_valid   (win_valid[6]),
    .win_data    (win_data[6]),
    .wout_valid  (wout_valid[6]),
    .wout_data   (wout_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  svu_lane u_lane7 (
    .clk         (clk),
    .rst_n       (lane_rst_q[7]),
    .ctl_start   (ctl_start[7]),
    .ctl_op      (ctl_op[7]),
    .ctl_t0      (ctl_t0[7]),
    .ctl_t1      (ctl_t1[7]),
    .ctl_ls_slot (ctl_ls_slot[7]),
    .ctl_side    (ctl_side[7]),
    .ctl_hold    (ctl_hold[7]),
    .ctl_abort   (ctl_abort[7]),
    .sts_idle    (sts_idle[7]),
    .sts_done    (sts_done[7]),
    .ub_valid    (ub_valid[7]),
    .ub_data     (ub_data[7]),
    .win_valid   (win_valid[7]),
    .win_data    (win_data[7]),
    .wout_valid  (wout_valid[7]),
    .wout_data   (wout_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

endmodule
