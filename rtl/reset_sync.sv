module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    reset_out_n <= first_stage;
  end

endmodule
