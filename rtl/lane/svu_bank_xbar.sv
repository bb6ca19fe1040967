// Bank crossbar and word ports

module svu_bank_xbar (
  input  logic             clk,
  input  logic             reset,
  input  logic             load_mode,
  input  logic             quad_mode,
  input  logic             send_mode,

  // Requests, one cycle ahead of the bank pins
  input  logic             read_request,
  input  logic [9:0]       read_address,
  input  logic [1:0]       read_step,
  input  logic             read_half,
  input  logic             read_last,
  input  logic             write_request,
  input  logic [9:0]       write_address,
  input  logic             write_received,
  input  logic             send_result,
  input  logic [31:0]      result_word,

  // Banks
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  output logic [31:0]      bank_write_data,
  input  logic [3:0][31:0] bank_read_data,

  // Lane read register
  output logic             word_valid,
  output logic [1:0]       word_step,
  output logic             word_half,
  output logic             word_last,
  output logic [31:0]      word_data,

  // Word ports
  input  logic             win_valid,
  input  logic [31:0]      win_data,
  output logic             wout_valid,
  output logic [31:0]      wout_data,
  output logic             word_in_valid,
  output logic [31:0]      word_in
);

  // Register each bank's pins
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= (read_request && read_address[1:0] == b[1:0]) || (write_request && write_address[1:0] == b[1:0]);
        bank_write[b] <= write_request && write_address[1:0] == b[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_request && write_address[1:0] == b[1:0]) begin
        bank_address[b] <= write_address[9:2];
      end else begin
        bank_address[b] <= read_address[9:2];
      end
    end
  end

  // Register the write word
  logic [31:0] write_word;
  logic        write_from_port;

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_word <= load_mode ? word_in : result_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_from_port <= 1'b0;
    end else begin
      write_from_port <= write_request & write_received;
    end
  end

  // Words from other lanes are written from the win_ register directly, which keeps the exchange path at
  // seven cycles and a QUAD result at four cycles from the partner's wout_
  assign bank_write_data = write_from_port ? word_in : write_word;

  // Follow each read to its data
  logic       issued_valid;
  logic [1:0] issued_bank;
  logic [1:0] issued_step;
  logic       issued_half;
  logic       issued_last;
  logic       arrived_valid;
  logic [1:0] arrived_bank;
  logic [1:0] arrived_step;
  logic       arrived_half;
  logic       arrived_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      arrived_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      issued_valid <= read_request;
      arrived_valid <= issued_valid;
      word_valid <= arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= read_address[1:0];
    issued_step <= read_step;
    issued_half <= read_half;
    issued_last <= read_last;
    arrived_bank <= issued_bank;
    arrived_step <= issued_step;
    arrived_half <= issued_half;
    arrived_last <= issued_last;
    word_step <= arrived_step;
    word_half <= arrived_half;
    word_last <= arrived_last;
  end

  // Select the bank that was read
  always_ff @(posedge clk) begin
    if (arrived_valid) begin
      word_data <= bank_read_data[arrived_bank];
    end
  end

  // Word out port. A QUAD pass keeps the word read in step 3 and sends result rows in other cycles.
  logic send_word;

  assign send_word = word_valid & send_mode & ~(quad_mode & (word_step == 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      wout_valid <= 1'b0;
    end else begin
      wout_valid <= send_word | send_result;
    end
  end

  always_ff @(posedge clk) begin
    if (send_result) begin
      wout_data <= result_word;
    end else if (send_word) begin
      wout_data <= word_data;
    end
  end

  // Word in port
  always_ff @(posedge clk) begin
    word_in_valid <= win_valid;
    word_in <= win_data;
  end

endmodule
