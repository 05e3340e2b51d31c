module cordic_rotation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  input  logic [17:0] in_angle,
  output logic        out_valid,
  output logic [17:0] out_x,
  output logic [17:0] out_y
);

  localparam int ITERATIONS = 18;
  localparam int STAGES = ITERATIONS + 4;
  localparam logic signed [34:0] ROUND_HALF = 35'sd65536;

  // arctangent table, round(atan(2^-i) * 2^18 / (2 pi))
  function automatic logic [17:0] arctangent(input int i);
    case (i)
      0: return 18'd32768;
      1: return 18'd19344;
      2: return 18'd10221;
      3: return 18'd5188;
      4: return 18'd2604;
      5: return 18'd1303;
      6: return 18'd652;
      7: return 18'd326;
      8: return 18'd163;
      9: return 18'd81;
      10: return 18'd41;
      11: return 18'd20;
      12: return 18'd10;
      13: return 18'd5;
      14: return 18'd3;
      15: return 18'd1;
      16: return 18'd1;
      17: return 18'd0;
      default: return 18'd0;
    endcase
  endfunction

  // stage valids
  logic [STAGES:1] valid;
  logic [STAGES:1] stage_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_enable;
    end
  end

  assign stage_enable = {valid[STAGES-1:1], in_valid};
  assign out_valid = valid[STAGES];

  // one clock gate per stage, enabled by the valid entering it
  logic [STAGES:1] stage_clk;

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );
  end

  // input register
  logic signed [17:0] input_x;
  logic signed [17:0] input_y;
  logic        [17:0] input_angle;

  always_ff @(posedge stage_clk[1]) begin
    input_x <= in_x;
    input_y <= in_y;
    input_angle <= in_angle;
  end

  // pre-rotation by a half turn when -angle lies outside [-pi/2, pi/2)
  logic [17:0] negated_angle;
  logic        half_turn;

  assign negated_angle = -input_angle;
  assign half_turn = negated_angle[17] ^ negated_angle[16];

  logic signed [17:0] pre_x;
  logic signed [17:0] pre_y;
  logic        [17:0] pre_z;

  always_ff @(posedge stage_clk[2]) begin
    if (half_turn) begin
      pre_x <= -input_x;
      pre_y <= -input_y;
    end else begin
      pre_x <= input_x;
      pre_y <= input_y;
    end
    pre_z <= {negated_angle[17] ^ half_turn, negated_angle[16:0]};
  end

  // micro-rotations
  logic signed [17:0] x [ITERATIONS+1];
  logic signed [17:0] y [ITERATIONS+1];
  logic        [17:0] z [ITERATIONS+1];

  assign x[0] = pre_x;
  assign y[0] = pre_y;
  assign z[0] = pre_z;

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [17:0] stage_x;
    logic signed [17:0] stage_y;
    logic        [17:0] stage_z;

    always_ff @(posedge stage_clk[i+3]) begin
      if (!z[i][17]) begin
        stage_x <= x[i] - (y[i] >>> i);
        stage_y <= y[i] + (x[i] >>> i);
        stage_z <= z[i] - arctangent(i);
      end else begin
        stage_x <= x[i] + (y[i] >>> i);
        stage_y <= y[i] - (x[i] >>> i);
        stage_z <= z[i] + arctangent(i);
      end
    end

    assign x[i+1] = stage_x;
    assign y[i+1] = stage_y;
    assign z[i+1] = stage_z;
  end

  // gain correction, 79594 = 2^16 + 2^14 - 2^11 - 2^8 - 2^5 + 2^3 + 2^1
  logic signed [34:0] gain_input_x;
  logic signed [34:0] gain_input_y;
  logic signed [34:0] gain_high_x;
  logic signed [34:0] gain_high_y;
  logic signed [34:0] gain_low_x;
  logic signed [34:0] gain_low_y;
  logic signed [34:0] gain_sum_x;
  logic signed [34:0] gain_sum_y;

  assign gain_input_x = 35'(x[ITERATIONS]);
  assign gain_input_y = 35'(y[ITERATIONS]);

  always_ff @(posedge stage_clk[STAGES-1]) begin
    gain_high_x <= ((gain_input_x <<< 16) + (gain_input_x <<< 14)) - ((gain_input_x <<< 11) + (gain_input_x <<< 8));
    gain_low_x <= ((gain_input_x <<< 3) - (gain_input_x <<< 5)) + ((gain_input_x <<< 1) + ROUND_HALF);
    gain_high_y <= ((gain_input_y <<< 16) + (gain_input_y <<< 14)) - ((gain_input_y <<< 11) + (gain_input_y <<< 8));
    gain_low_y <= ((gain_input_y <<< 3) - (gain_input_y <<< 5)) + ((gain_input_y <<< 1) + ROUND_HALF);
  end

  assign gain_sum_x = gain_high_x + gain_low_x;
  assign gain_sum_y = gain_high_y + gain_low_y;

  always_ff @(posedge stage_clk[STAGES]) begin
    out_x <= gain_sum_x[34:17];
    out_y <= gain_sum_y[34:17];
  end

endmodule
