module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // With scan_mode high the output follows rst_in_n, since a high input overrides what a shift leaves in the
  // flops and a low one clears them. This form puts no multiplexer in front of the reset tree.
  assign rst_out_n = stage[1] | (scan_mode & rst_in_n);

endmodule
