module feedthrough_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_enable,
  input  logic         accept,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic         out_valid
);

  logic [511:0] stage1_data;
  logic         stage1_valid;
  logic         stage2_clk;

  // stage 1
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid & accept;
    end
  end

  // stage 2, closed during reset and in the cycle before it, so that a beat cut by the reset
  // never reaches out_data
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid & rst_n & rst_next_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid & rst_next_n;
    end
  end

endmodule
