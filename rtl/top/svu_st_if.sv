// Store stream port

module svu_st_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   word_valid,
  input  logic [255:0] word_data,
  input  logic         store_mode,
  input  logic         store_start,
  output logic         store_hold,
  output logic         store_sent,
  output logic         st_valid,
  output logic         st_last,
  output logic [255:0] st_data,
  input  logic         st_ready
);

  localparam int DEPTH = 16;
  // Hold at 6 beats, because up to 9 more can still arrive. Three are past the count in the
  // hold registers and the crossbar input register, and the lanes send up to 6 after ctl_hold
  // rises at their pins. One entry is left spare.
  localparam logic [4:0] HOLD_LEVEL = 5'd6;

  logic [9:0]       beat_q;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [4:0]       count_q;
  logic             hold_q;
  logic             push;
  logic             pop;
  logic [256:0]     entry_word [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [256:0]     head;

  logic             port_valid_q;
  logic             port_last_q;
  logic [255:0]     port_data_q;
  logic             skid_valid_q;
  logic             skid_last_q;
  logic [255:0]     skid_data_q;
  logic             port_free;
  logic             sent_q;

  // Take one word from every lane as a beat
  assign push = store_mode & (&word_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (store_start) begin
      beat_q <= '0;
    end else if (push) begin
      beat_q <= beat_q + 10'd1;
    end
  end

  // Store beats, each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    svu_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & write_select_q[i]) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [256:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= {(beat_q == 10'd1023), word_data};
    end

    assign entry_word[i] = entry_q;
  end

  // Read through a one-hot select to keep the fanout of each select line to one entry
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry_word[i] & {257{read_select_q[i]}});
    end
  end

  // Move the selects, popping whenever the skid register is free
  assign pop = (count_q != 5'd0) & !skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      count_q        <= '0;
      hold_q         <= 1'b0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q        <= count_q + {4'b0000, push} - {4'b0000, pop};
      hold_q         <= (count_q >= HOLD_LEVEL);
    end
  end

  // Drive the port register and its skid register, the only loads of st_ready
  assign port_free = !port_valid_q | st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_last_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
      sent_q       <= 1'b0;
    end else begin
      sent_q <= port_valid_q & st_ready & port_last_q;
      if (port_free) begin
        if (skid_valid_q) begin
          port_valid_q <= 1'b1;
          port_last_q  <= skid_last_q;
          skid_valid_q <= 1'b0;
        end else begin
          port_valid_q <= pop;
          port_last_q  <= pop & head[256];
        end
      end else if (pop) begin
        skid_valid_q <= 1'b1;
        skid_last_q  <= head[256];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_data_q <= skid_valid_q ? skid_data_q : head[255:0];
    end
    // Load the skid data on every pop behind a full port register, so that its enable
    // does not wait for st_ready
    if (port_valid_q && pop) begin
      skid_data_q <= head[255:0];
    end
  end

  // Check the hold margin
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow : assert (!(push && (count_q == 5'(DEPTH))));
    end
  end

  assign store_hold = hold_q;
  assign store_sent = sent_q;
  assign st_valid   = port_valid_q;
  assign st_last    = port_last_q;
  assign st_data    = port_data_q;

endmodule
