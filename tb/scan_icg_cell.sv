// Clock gate cell model for netlist simulation

// The cell's Liberty function is a state table, which Yosys does not turn into a model, so each ICG master of a
// netlist gets a wrapper of this module under its own name.
module scan_icg_cell (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_q;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
