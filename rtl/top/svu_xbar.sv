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
  input  logic             quad_mode,
  input  logic             quad_start,
  input  logic [1:0]       second_bit,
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
  logic [2:0]       phase_q;
  logic [1:0]       distance;
  logic [2:0]       quad_mask;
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

  // Count the QUAD phase of the words on the lanes' wout_ pins. quad_start is high in the cycle before
  // ctl_start reaches the lane pins, and the lanes' wout_ is in phase 0 three cycles after ctl_start, so
  // the count starts at 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else if (quad_start) begin
      phase_q <= 3'd5;
    end else if (quad_mode) begin
      phase_q <= phase_q + 3'd1;
    end
  end

  // Distance in the quad of each phase: results in phases 0 to 2, tile components in 3 to 5
  always_comb begin
    case (phase_q)
      3'd0: distance = 2'd3;
      3'd1: distance = 2'd1;
      3'd2: distance = 2'd2;
      3'd3: distance = 2'd1;
      3'd4: distance = 2'd2;
      3'd5: distance = 2'd3;
      default: distance = 2'd0;
    endcase
  end

  assign quad_mask = (distance[0] ? 3'b001 << lane_bit : 3'b000) |
                     (distance[1] ? 3'b001 << second_bit : 3'b000);

  // Copy the pass settings next to the crossbar. They change only between passes, while no lane word is in
  // flight, so the extra cycle costs nothing. In a QUAD pass the mask follows the phase count instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_mode_q     <= 1'b0;
      exchange_mode_q <= 1'b0;
      partner_mask_q  <= 3'b001;
    end else begin
      load_mode_q     <= load_mode;
      exchange_mode_q <= exchange_mode;
      partner_mask_q  <= quad_mode ? quad_mask : 3'b001 << lane_bit;
    end
  end

  // Route each lane from its partner, the same mask for every lane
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
