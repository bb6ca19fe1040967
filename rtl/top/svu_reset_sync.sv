// Reset synchronizer

module svu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_sync_n = sync_q;

endmodule
