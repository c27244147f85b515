// Handshake whose valid has no reset
module x_after_reset_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  output logic out_valid
);

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  // out_valid is missing its reset, so it stays unknown until in_valid is seen
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_valid <= 1'b1;
    end
  end

endmodule
