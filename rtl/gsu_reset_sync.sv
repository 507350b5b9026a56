// Reset synchronizer: asserted at once, released on the second clock edge
module gsu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_q;

  // The design's only asynchronous reset. Assertion must not wait for a clock, and its two flops
  // stay out of the scan chains because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_q <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_rst_n <= meta_q;
    end
  end

endmodule
