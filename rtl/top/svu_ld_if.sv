// Load stream port

module svu_ld_if (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [255:0] ld_data,
  output logic         ld_ready,
  output logic [31:0]  in_word,
  input  logic [4:0]   in_tag,
  output logic         head_valid,
  output logic         head_last,
  output logic [4:0]   head_tag,
  output logic [255:0] head_data,
  input  logic         pop
);

  localparam int DEPTH = 4;

  logic         ready_q;
  logic         in_valid_q;
  logic         in_last_q;
  logic [255:0] in_data_q;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [261:0] head;
  logic [2:0]   count_q;
  logic         pop_fire;
  logic [261:0] entry_word [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ld_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= ld_last;
    in_data_q <= ld_data;
  end

  // Store each beat with the tag that the decoder derives from its first word
  assign in_word = in_data_q[31:0];

  // Skid entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    svu_clock_gate u_gate (
      .clk       (clk),
      .enable    ((in_valid_q & write_select_q[i]) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [261:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= {in_tag, in_last_q, in_data_q};
    end

    assign entry_word[i] = entry_q;
  end

  // Read through a one-hot select
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry_word[i] & {262{read_select_q[i]}});
    end
  end

  // Move the selects
  assign pop_fire = pop & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      count_q        <= '0;
    end else begin
      if (in_valid_q) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop_fire) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_q + {2'b00, in_valid_q} - {2'b00, pop_fire};
    end
  end

  // Offer ready only with room for the beat in the input register and two more.
  // The pop is left out so that the pin register does not wait for the decoder.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ((count_q + {2'b00, in_valid_q}) <= 3'd2);
    end
  end

  assign ld_ready   = ready_q;
  assign head_valid = (count_q != 3'd0);
  assign head_tag   = head[261:257];
  assign head_last  = head[256];
  assign head_data  = head[255:0];

endmodule
