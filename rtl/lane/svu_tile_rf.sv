// Tile register file

module svu_tile_rf #(
  parameter int NUM_PE = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   tile_mode,
  input  logic                   split_mode,
  input  logic                   quad_mode,

  // Words from the lane read register
  input  logic                   read_valid,
  input  logic [1:0]             read_step,
  input  logic                   read_half,
  input  logic [31:0]            read_data,

  // Partner words from the win_ register
  input  logic [31:0]            word_in,

  // Operands
  input  logic [NUM_PE-1:0]      operand_partner,
  input  logic [NUM_PE-1:0]      operand_half,
  input  logic [NUM_PE-1:0][1:0] operand_index,
  output logic [NUM_PE-1:0][31:0] operand,

  // Results
  input  logic [NUM_PE-1:0]      result_valid,
  input  logic [NUM_PE-1:0][1:0] result_row,
  input  logic [NUM_PE-1:0][31:0] result,
  input  logic [1:0]             write_row,
  output logic [31:0]            result_word
);

  // The partner's copy of a word reaches word_in five cycles after this lane's copy leaves the read register
  localparam int PartnerDelay = 5;

  // Own words are indexed by {half, step}
  logic [31:0] own_word [8];
  logic [31:0] partner_word [4];
  logic [31:0] result_buffer [4];

  // Fill the own halves, in a QUAD pass only with the word that the lane keeps
  logic own_fill;

  assign own_fill = tile_mode | (quad_mode & (read_step == 2'd3));

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (read_valid && own_fill && {read_half, read_step} == i[2:0]) begin
        own_word[i] <= read_data;
      end
    end
  end

  // Track partner arrivals, one for each word sent
  logic                         partner_sent;
  logic [PartnerDelay-1:0]      partner_pending;
  logic [PartnerDelay-1:0][1:0] partner_step;

  assign partner_sent = read_valid & (split_mode | (quad_mode & (read_step != 2'd3)));

  always_ff @(posedge clk) begin
    if (reset) begin
      partner_pending <= '0;
    end else begin
      partner_pending <= {partner_pending[PartnerDelay-2:0], partner_sent};
    end
  end

  always_ff @(posedge clk) begin
    partner_step <= {partner_step[PartnerDelay-2:0], read_step};
  end

  // Capture partner words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (partner_pending[PartnerDelay-1] && partner_step[PartnerDelay-1] == i[1:0]) begin
        partner_word[i] <= word_in;
      end
    end
  end

  // Select operands
  always_comb begin
    for (int p = 0; p < NUM_PE; p++) begin
      if (operand_partner[p]) begin
        operand[p] = partner_word[operand_index[p]];
      end else begin
        operand[p] = own_word[{operand_half[p], operand_index[p]}];
      end
    end
  end

  // Collect results
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PE; p++) begin
      if (result_valid[p]) begin
        result_buffer[result_row[p]] <= result[p];
      end
    end
  end

  assign result_word = result_buffer[write_row];

endmodule
