// Status queue

module svu_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reserve,
  input  logic       seq_push,
  input  logic [7:0] seq_word,
  input  logic       error_push,
  input  logic [7:0] error_word,
  output logic       room,
  output logic       stat_valid,
  output logic [7:0] stat_data,
  input  logic       stat_ready
);

  localparam int DEPTH = 4;
  localparam logic [1:0] EDGE_SLOTS = 2'd2;

  logic [7:0] entry_q [DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic [1:0] reserved_q;
  logic [1:0] credit_q;
  logic       send_valid_q;
  logic [7:0] send_data_q;
  logic       credit_return;
  logic       reserve_q;
  logic       seq_push_q;
  logic       error_push_q;
  logic [7:0] push_word_q;
  logic       push;
  logic       send;

  // Register the requests at the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q    <= 1'b0;
      seq_push_q   <= 1'b0;
      error_push_q <= 1'b0;
    end else begin
      reserve_q    <= reserve;
      seq_push_q   <= seq_push;
      error_push_q <= error_push;
    end
  end

  always_ff @(posedge clk) begin
    push_word_q <= seq_push ? seq_word : error_word;
  end

  // Queue done and error words
  assign push = seq_push_q | error_push_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= push_word_q;
    end
  end

  // Send a word to the edge stage while it has a free slot
  assign send = (count_q != 3'd0) & (credit_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
      reserved_q   <= '0;
      credit_q     <= EDGE_SLOTS;
      send_valid_q <= 1'b0;
      send_data_q  <= '0;
    end else begin
      write_ptr_q  <= write_ptr_q + {1'b0, push};
      read_ptr_q   <= read_ptr_q + {1'b0, send};
      count_q      <= count_q + {2'b00, push} - {2'b00, send};
      reserved_q   <= reserved_q + {1'b0, reserve_q} - {1'b0, seq_push_q};
      credit_q     <= credit_q - {1'b0, send} + {1'b0, credit_return};
      send_valid_q <= send;
      if (send) begin
        send_data_q <= entry_q[read_ptr_q];
      end
    end
  end

  // A reserved entry stays free for the done word of the running pass. Count the requests
  // still in the input registers, so that a writer never sees a stale free entry.
  assign room = ({1'b0, count_q} + {2'b00, reserved_q} + {3'b000, reserve_q} + {3'b000, error_push_q}) < 4'(DEPTH);

  svu_status_edge u_edge (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (send_valid_q),
    .in_data       (send_data_q),
    .credit_return (credit_return),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data),
    .stat_ready    (stat_ready)
  );

  // Check the queue rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_single_writer : assert (!(seq_push && error_push));
      a_no_overflow : assert (!(push && (count_q == 3'(DEPTH))));
      a_reserved_push : assert (!(seq_push_q && (reserved_q == 2'd0)));
    end
  end

endmodule
