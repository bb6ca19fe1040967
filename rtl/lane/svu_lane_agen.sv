// Lane address generator

module svu_lane_agen (
  input  logic       clk,
  input  logic       pass_start,
  input  logic [2:0] pass_op,
  input  logic [3:0] target0,
  input  logic [3:0] target1,
  input  logic       side,

  input  logic       read_advance,
  input  logic [1:0] read_slot,
  input  logic       write_advance,
  input  logic [1:0] write_step,

  output logic [9:0] read_address,
  output logic [9:0] write_address
);

  localparam logic [2:0] OpGate = 3'd1;
  localparam logic [2:0] OpSplit = 3'd2;
  localparam logic [2:0] OpExchange = 3'd3;
  localparam logic [2:0] OpQuad = 3'd5;

  // Decode the targets of the next pass
  logic [9:0] target0_bit;
  logic [9:0] target1_bit;
  logic [9:0] step0_next;
  logic [9:0] step1_next;
  logic [9:0] fixed_next;
  logic [9:0] forced_next;

  assign target0_bit = 10'(11'd1 << target0);
  assign target1_bit = 10'(11'd1 << target1);

  // A split pass walks pairs of local tiles, so the second step bit is the lowest bit that is not the target
  always_comb begin
    step0_next = '0;
    step1_next = '0;
    fixed_next = '0;
    forced_next = '0;
    case (pass_op)
      OpGate: begin
        step0_next = target0_bit;
        step1_next = target1_bit;
        fixed_next = target0_bit | target1_bit;
      end
      OpSplit: begin
        step0_next = target0_bit;
        step1_next = (target0 == 4'd0) ? 10'b10 : 10'b01;
        fixed_next = target0_bit | step1_next;
      end
      OpExchange: begin
        fixed_next = target0_bit;
        forced_next = side ? 10'd0 : target0_bit;
      end
      OpQuad: begin
        step0_next = 10'b01;
        step1_next = 10'b10;
        fixed_next = 10'b11;
      end
      default: begin
      end
    endcase
  end

  // Pass configuration
  logic [9:0] step0_bit;
  logic [9:0] step1_bit;
  logic [9:0] fixed_bits;
  logic [9:0] forced_bits;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      step0_bit <= step0_next;
      step1_bit <= step1_next;
      fixed_bits <= fixed_next;
      forced_bits <= forced_next;
    end
  end

  // Count over the free bits, carrying across the fixed ones
  function automatic logic [9:0] next_base(input logic [9:0] base, input logic [9:0] fixed, input logic [9:0] forced);
    next_base = (((base | fixed) + 10'd1) & ~fixed) | forced;
  endfunction

  logic [9:0] read_base;
  logic [9:0] write_base;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_base <= forced_next;
    end else if (read_advance) begin
      read_base <= next_base(read_base, fixed_bits, forced_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      write_base <= forced_next;
    end else if (write_advance) begin
      write_base <= next_base(write_base, fixed_bits, forced_bits);
    end
  end

  // Add the tile slot bits
  assign read_address = read_base | (read_slot[0] ? step0_bit : 10'd0) | (read_slot[1] ? step1_bit : 10'd0);
  assign write_address = write_base | (write_step[0] ? step0_bit : 10'd0) | (write_step[1] ? step1_bit : 10'd0);

endmodule
