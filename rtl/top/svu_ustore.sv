// Unitary store and broadcast

module svu_ustore (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       lane_rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic             write_beat,
  input  logic [255:0]     write_data,
  input  logic             commit,
  output logic             full,
  input  logic             swap,
  output logic             broadcast_done,
  output logic [7:0]       ub_valid,
  output logic [7:0][63:0] ub_data
);

  logic             active_q;
  logic             full_q;
  logic             busy_q;
  logic [2:0]       beat_q;
  logic [15:0]      select_q;
  logic [15:0][63:0] pair;
  logic [63:0]      pair_word;
  logic             done_q;
  logic [255:0]     half0_word [2];
  logic [255:0]     half1_word [2];
  logic [1:0]       write_select;
  logic [1:0]       half0_clk;
  logic [1:0]       half1_clk;
  logic             bcast_valid_q;
  logic [63:0]      bcast_data_q;
  logic [7:0]       ub_valid_q;
  logic [7:0][63:0] ub_data_q;

  // Write unitary beats into the shadow half
  assign write_select = {write & write_beat, write & !write_beat};

  for (genvar half_beat = 0; half_beat < 2; half_beat++) begin : g_beat
    svu_clock_gate u_gate0 (
      .clk       (clk),
      .enable    ((write_select[half_beat] & active_q) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (half0_clk[half_beat])
    );

    svu_clock_gate u_gate1 (
      .clk       (clk),
      .enable    ((write_select[half_beat] & !active_q) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (half1_clk[half_beat])
    );

    logic [255:0] half0_q;
    logic [255:0] half1_q;

    always_ff @(posedge half0_clk[half_beat]) begin
      half0_q <= write_data;
    end

    always_ff @(posedge half1_clk[half_beat]) begin
      half1_q <= write_data;
    end

    assign half0_word[half_beat] = half0_q;
    assign half1_word[half_beat] = half1_q;
  end

  // Track the full flag, swap the halves and count broadcast beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      full_q   <= 1'b0;
      busy_q   <= 1'b0;
      beat_q   <= '0;
      done_q   <= 1'b0;
    end else begin
      if (swap) begin
        active_q <= !active_q;
        full_q   <= 1'b0;
      end else if (commit) begin
        full_q <= 1'b1;
      end
      if (swap) begin
        busy_q <= 1'b1;
      end else if (beat_q == 3'd7) begin
        busy_q <= 1'b0;
      end
      if (busy_q) begin
        beat_q <= beat_q + 3'd1;
      end
      // Let the sequencer start the pass so that ctl_start follows the last beat at the lane pins
      done_q <= busy_q & (beat_q == 3'd7);
    end
  end

  // Read two entries of the active half for each beat through a one-hot select,
  // bit 8h + b for beat b of half h
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (swap) begin
      select_q <= active_q ? 16'h0001 : 16'h0100;
    end else begin
      select_q <= select_q << 1;
    end
  end

  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      pair[beat]     = half0_word[beat / 4][64*(beat % 4) +: 64];
      pair[8 + beat] = half1_word[beat / 4][64*(beat % 4) +: 64];
    end
    pair_word = '0;
    for (int i = 0; i < 16; i++) begin
      pair_word = pair_word | (pair[i] & {64{select_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= busy_q;
    end
  end

  // Each lane's valid copy takes its reset from that lane's reset register beside the lane, which is loaded
  // in the same cycle as the hub's
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_rst_n[lane]) begin
        ub_valid_q[lane] <= 1'b0;
      end else begin
        ub_valid_q[lane] <= bcast_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    bcast_data_q <= pair_word;
    for (int lane = 0; lane < 8; lane++) begin
      ub_data_q[lane] <= bcast_data_q;
    end
  end

  assign full           = full_q;
  assign broadcast_done = done_q;
  assign ub_valid       = ub_valid_q;
  assign ub_data        = ub_data_q;

endmodule
