// Reset synchronizer: asserts at once, releases after two edges of its own clock.
module wou_rstsync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Test mode hands the reset pin straight to the logic, so that scan controls it. Written as an OR
  // rather than a mux: stage1 is low whenever rst_n is, and a mux lets synthesis add an rst_n & stage1
  // term that case analysis on test_mode cannot cut, which puts the raw reset on functional paths.
  assign sync_rst_n = stage1 | (test_mode & rst_n);

endmodule
