module feedthrough_pipe (
  input  logic         clk,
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

  // The valid flops need no reset: accept is low in every cycle of a core reset, and stage 2
  // closes when the next cycle is a reset cycle, so a beat taken just before a one-cycle reset
  // still passes.

  // stage 1
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid & accept;
  end

  // stage 2, closed ahead of a reset cycle so that out_data keeps the last beat shown
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid & rst_next_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

  always_ff @(posedge clk) begin
    out_valid <= stage1_valid & rst_next_n;
  end

endmodule
