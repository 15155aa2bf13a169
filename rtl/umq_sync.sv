// Two-flop synchronizer for a level from another clock domain
module umq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule
