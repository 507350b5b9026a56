// Two-flop synchronizer of one bit
module gsu_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_q <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      meta_q <= d;
      q <= meta_q;
    end
  end

endmodule
