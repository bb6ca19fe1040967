// Exchange crossbar

module svu_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       wout_valid,
  input  logic [7:0][31:0] wout_data,
  output logic [7:0]       win_valid,
  output logic [7:0][31:0] win_data,
  input  logic             load_mode,
  input  logic             exchange_mode,
  input  logic [1:0]       lane_bit,
  input  logic             load_valid,
  input  logic [255:0]     load_data,
  output logic [7:0]       word_valid,
  output logic [255:0]     word_data
);

  logic [7:0]       in_valid_q;
  logic [7:0][31:0] in_data_q;
  logic [7:0]       out_valid_q;
  logic [7:0][31:0] out_data_q;
  logic [7:0]       route_valid_q;
  logic [7:0][31:0] route_data_q;
  logic             load_mode_q;
  logic             exchange_mode_q;
  logic [2:0]       partner_mask_q;
  logic [7:0][2:0]  partner;

  // Capture the lane words at the hub end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= wout_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= wout_data;
  end

  // Copy the pass settings next to the crossbar. They change only between passes,
  // while no lane word is in flight, so the extra cycle costs nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_mode_q     <= 1'b0;
      exchange_mode_q <= 1'b0;
      partner_mask_q  <= 3'b001;
    end else begin
      load_mode_q     <= load_mode;
      exchange_mode_q <= exchange_mode;
      partner_mask_q  <= 3'b001 << lane_bit;
    end
  end

  // Swap each lane with its partner across the lane-select bit
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      partner[lane] = 3'(lane) ^ partner_mask_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        out_valid_q[lane] <= in_valid_q[partner[lane]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      out_data_q[lane] <= in_data_q[partner[lane]];
    end
  end

  // Choose load data or partner words for the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        route_valid_q[lane] <= load_mode_q ? load_valid : (exchange_mode_q & out_valid_q[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      route_data_q[lane] <= load_mode_q ? load_data[32*lane +: 32] : out_data_q[lane];
    end
  end

  assign win_valid  = route_valid_q;
  assign win_data   = route_data_q;
  assign word_valid = in_valid_q;
  assign word_data  = in_data_q;

endmodule
