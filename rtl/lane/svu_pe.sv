// Complex multiply-accumulate element

module svu_pe (
  input  logic        clk,
  input  logic        reset,
  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        mac_last,
  input  logic [1:0]  mac_row,
  input  logic [31:0] amplitude,
  input  logic [31:0] coefficient,
  output logic        result_valid,
  output logic [1:0]  result_row,
  output logic [31:0] result
);

  // Operand stage
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [1:0]  operand_row;
  logic [31:0] amplitude_q;
  logic [31:0] coefficient_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= mac_valid;
    end
  end

  // Hold the operands between MACs so that the stages below stop toggling
  always_ff @(posedge clk) begin
    if (mac_valid) begin
      amplitude_q <= amplitude;
      coefficient_q <= coefficient;
      operand_first <= mac_first;
      operand_last <= mac_last;
      operand_row <= mac_row;
    end
  end

  logic [15:0] coef_re;
  logic [15:0] coef_im;
  logic [15:0] amp_re;
  logic [15:0] amp_im;

  assign coef_re = coefficient_q[31:16];
  assign coef_im = coefficient_q[15:0];
  assign amp_re = amplitude_q[31:16];
  assign amp_im = amplitude_q[15:0];

  // Add three rows into a sum row and a carry row
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    compress[1] = a ^ b ^ c;
    compress[0] = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
  endfunction

  // Rows are taken modulo 2^34 with each sign bit inverted, so one constant replaces all sign extension
  localparam logic [33:0] ProductOffset = 34'h3_8001_0000;

  // Reduce the seventeen rows of one product to a sum row and a carry row
  function automatic logic [1:0][33:0] product_rows(input logic [15:0] x, input logic [15:0] y);
    logic [15:0]       partial;
    logic [16:0][33:0] level0;
    logic [11:0][33:0] level1;
    logic [7:0][33:0]  level2;
    logic [5:0][33:0]  level3;
    logic [3:0][33:0]  level4;
    logic [2:0][33:0]  level5;
    for (int j = 0; j < 16; j++) begin
      partial = y[j] ? x : 16'd0;
      if (j == 15) begin
        partial = ~partial;
      end
      level0[j] = 34'({~partial[15], partial[14:0]}) << j;
    end
    level0[16] = ProductOffset;
    for (int g = 0; g < 5; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(level0[3*g], level0[3*g+1], level0[3*g+2]);
    end
    level1[10] = level0[15];
    level1[11] = level0[16];
    for (int g = 0; g < 4; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    {level5[2], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[0] = level4[3];
    product_rows = compress(level5[2], level5[1], level5[0]);
  endfunction

  // Partial product stage
  logic             partial_valid;
  logic             partial_first;
  logic             partial_last;
  logic [1:0]       partial_row;
  logic [1:0][33:0] rr_rows;
  logic [1:0][33:0] ii_rows;
  logic [1:0][33:0] ri_rows;
  logic [1:0][33:0] ir_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_row <= operand_row;
    rr_rows <= product_rows(coef_re, amp_re);
    ii_rows <= product_rows(coef_im, amp_im);
    ri_rows <= product_rows(coef_re, amp_im);
    ir_rows <= product_rows(coef_im, amp_re);
  end

  // Reduce the four product rows, a constant and the two accumulator rows to two rows
  function automatic logic [1:0][33:0] accumulate(input logic [3:0][33:0] row, input logic [33:0] constant,
                                                  input logic [1:0][33:0] acc);
    logic [4:0][33:0] level1;
    logic [3:0][33:0] level2;
    logic [2:0][33:0] level3;
    {level1[4], level1[3]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[1]} = compress(row[3], acc[1], acc[0]);
    level1[0] = constant;
    {level2[3], level2[2]} = compress(level1[4], level1[3], level1[2]);
    level2[1] = level1[1];
    level2[0] = level1[0];
    {level3[2], level3[1]} = compress(level2[3], level2[2], level2[1]);
    level3[0] = level2[0];
    accumulate = compress(level3[2], level3[1], level3[0]);
  endfunction

  // Accumulate stage, kept as sum and carry rows
  logic             sum_valid;
  logic [1:0]       sum_row;
  logic [1:0][33:0] acc_re;
  logic [1:0][33:0] acc_im;
  logic [1:0][33:0] start_re;
  logic [1:0][33:0] start_im;

  assign start_re = partial_first ? '0 : acc_re;
  assign start_im = partial_first ? '0 : acc_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid & partial_last;
    end
  end

  // Subtract the imaginary product by inverting both of its rows and adding two
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      acc_re <= accumulate({rr_rows[1], rr_rows[0], ~ii_rows[1], ~ii_rows[0]}, 34'd2, start_re);
      acc_im <= accumulate({ri_rows[1], ri_rows[0], ir_rows[1], ir_rows[0]}, 34'd0, start_im);
      sum_row <= partial_row;
    end
  end

  // Resolve stage
  logic        total_valid;
  logic [1:0]  total_row;
  logic [33:0] total_re;
  logic [33:0] total_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total_re <= acc_re[1] + acc_re[0];
      total_im <= acc_im[1] + acc_im[0];
      total_row <= sum_row;
    end
  end

  // Round to nearest with ties away from zero, then saturate
  function automatic logic [15:0] round_saturate(input logic [33:0] total);
    logic        round_up;
    logic [20:0] quotient;
    round_up = total[33] ? (total[13:0] > 14'd8192) : total[13];
    quotient = {total[33], total[33:14]} + 21'(round_up);
    if (quotient[20:15] == {6{quotient[20]}}) begin
      round_saturate = quotient[15:0];
    end else if (quotient[20]) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = 16'h7fff;
    end
  endfunction

  // Result stage
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      result <= {round_saturate(total_re), round_saturate(total_im)};
      result_row <= total_row;
    end
  end

endmodule
