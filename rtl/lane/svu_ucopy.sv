// Lane copy of the active unitary

module svu_ucopy #(
  parameter int NUM_PE = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    ub_valid,
  input  logic [63:0]             ub_data,
  input  logic [NUM_PE-1:0][3:0]  coefficient_index,
  output logic [NUM_PE-1:0][31:0] coefficient
);

  // Port registers
  logic        beat_valid;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    beat_valid <= ub_valid;
    beat_data <= ub_data;
  end

  // Count beats from reset
  logic [2:0] beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 3'd0;
    end else if (beat_valid) begin
      beat <= beat + 3'd1;
    end
  end

  // Store each beat behind its own clock gate, held open during reset
  logic [7:0]       entry_clk;
  logic [15:0][31:0] entry;

  for (genvar b = 0; b < 8; b++) begin : g_beat
    svu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (beat_valid & (beat == 3'(b)))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[b])
    );

    logic [63:0] entry_pair;

    always_ff @(posedge entry_clk[b]) begin
      entry_pair <= beat_data;
    end

    assign entry[2*b] = entry_pair[31:0];
    assign entry[2*b+1] = entry_pair[63:32];
  end

  // Read ports
  always_comb begin
    for (int p = 0; p < NUM_PE; p++) begin
      coefficient[p] = entry[coefficient_index[p]];
    end
  end

endmodule
