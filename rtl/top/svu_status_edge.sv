// Status link edge stage

module svu_status_edge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       credit_return,
  output logic       stat_valid,
  output logic [7:0] stat_data,
  input  logic       stat_ready
);

  logic       port_valid_q;
  logic [7:0] port_data_q;
  logic       skid_valid_q;
  logic [7:0] skid_data_q;
  logic       credit_q;
  logic       port_free;

  // Drive the port register and its skid register, the only loads of stat_ready
  assign port_free = !port_valid_q | stat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_data_q  <= '0;
      skid_valid_q <= 1'b0;
      credit_q     <= 1'b0;
    end else begin
      credit_q <= port_valid_q & stat_ready;
      if (port_free) begin
        if (skid_valid_q) begin
          port_valid_q <= 1'b1;
          port_data_q  <= skid_data_q;
          skid_valid_q <= in_valid;
        end else begin
          port_valid_q <= in_valid;
          port_data_q  <= in_data;
        end
      end else if (in_valid) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (skid_valid_q || !port_free)) begin
      skid_data_q <= in_data;
    end
  end

  assign credit_return = credit_q;
  assign stat_valid    = port_valid_q;
  assign stat_data     = port_data_q;

endmodule
