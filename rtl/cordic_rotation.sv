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

  // the angle converges on zero, so after micro-rotation i it needs only the bits of its range,
  // which starts at [-2^16, 2^16) and becomes [min(low + A[i], -A[i]), max(high - A[i], A[i] - 1)]
  function automatic int angle_bits(input int rotations);
    int low;
    int high;
    int step;
    int bits;
    low = -65536;
    high = 65535;
    for (int i = 0; i < rotations; i++) begin
      step = int'(arctangent(i));
      low = (low + step < -step) ? low + step : -step;
      high = (high - step > step - 1) ? high - step : step - 1;
    end
    bits = 1;
    while (low < -(1 << (bits - 1)) || high > (1 << (bits - 1)) - 1) begin
      bits++;
    end
    return bits;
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
  // either way the angle left over is the low 17 bits of -angle
  logic [17:0] negated_angle;
  logic        half_turn;

  assign negated_angle = -input_angle;
  assign half_turn = negated_angle[17] ^ negated_angle[16];

  logic signed [17:0] pre_x;
  logic signed [17:0] pre_y;
  logic signed [16:0] pre_z;

  always_ff @(posedge stage_clk[2]) begin
    if (half_turn) begin
      pre_x <= -input_x;
      pre_y <= -input_y;
    end else begin
      pre_x <= input_x;
      pre_y <= input_y;
    end
    pre_z <= negated_angle[16:0];
  end

  // micro-rotations
  logic signed [17:0] x [ITERATIONS+1];
  logic signed [17:0] y [ITERATIONS+1];
  logic signed [17:0] z [ITERATIONS+1];

  assign x[0] = pre_x;
  assign y[0] = pre_y;
  assign z[0] = 18'(pre_z);

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    localparam int ANGLE_BITS = angle_bits(i + 1);

    logic signed [17:0]           stage_x;
    logic signed [17:0]           stage_y;
    logic signed [ANGLE_BITS-1:0] stage_z;

    always_ff @(posedge stage_clk[i+3]) begin
      if (!z[i][17]) begin
        stage_x <= x[i] - (y[i] >>> i);
        stage_y <= y[i] + (x[i] >>> i);
        stage_z <= ANGLE_BITS'(z[i] - arctangent(i));
      end else begin
        stage_x <= x[i] + (y[i] >>> i);
        stage_y <= y[i] - (x[i] >>> i);
        stage_z <= ANGLE_BITS'(z[i] + arctangent(i));
      end
    end

    assign x[i+1] = stage_x;
    assign y[i+1] = stage_y;
    assign z[i+1] = 18'(stage_z);
  end

  // gain correction, 79594 = 2^16 + 2^14 - 2^11 - 2^8 - 2^5 + 2^3 + 2^1
  // the first stage reduces the terms to a carry-save pair, the second stage adds the pair
  // subtracted terms enter inverted, so the rounding constant 2^16 carries their three ones
  localparam logic [34:0] GAIN_CONSTANT = 35'd65539;

  function automatic logic [69:0] carry_save(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] sum;
    logic [34:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [69:0] gain_terms(input logic [17:0] value);
    logic [34:0] v;
    logic [69:0] first;
    logic [69:0] second;
    logic [69:0] third;
    logic [69:0] fourth;
    logic [69:0] fifth;
    v = {{17{value[17]}}, value};
    first = carry_save(v << 16, v << 14, ~(v << 11));
    second = carry_save(~(v << 8), ~(v << 5), v << 3);
    third = carry_save(first[34:0], first[69:35], second[34:0]);
    fourth = carry_save(second[69:35], v << 1, GAIN_CONSTANT);
    fifth = carry_save(third[34:0], third[69:35], fourth[34:0]);
    return carry_save(fifth[34:0], fifth[69:35], fourth[69:35]);
  endfunction

  logic [34:0] gain_sum_x;
  logic [34:0] gain_carry_x;
  logic [34:0] gain_sum_y;
  logic [34:0] gain_carry_y;
  logic [34:0] corrected_x;
  logic [34:0] corrected_y;

  always_ff @(posedge stage_clk[STAGES-1]) begin
    {gain_carry_x, gain_sum_x} <= gain_terms(x[ITERATIONS]);
    {gain_carry_y, gain_sum_y} <= gain_terms(y[ITERATIONS]);
  end

  assign corrected_x = gain_sum_x + gain_carry_x;
  assign corrected_y = gain_sum_y + gain_carry_y;

  always_ff @(posedge stage_clk[STAGES]) begin
    out_x <= corrected_x[34:17];
    out_y <= corrected_y[34:17];
  end

endmodule
