module angle_quantizer
  import givens_schedule_pkg::*;
#(
  parameter int USER_TONES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         angle_write,
  input  logic [2:0]   angle_slot,
  input  angle_field_t angle_field,
  input  angle_code_t  angle_code,
  input  logic [17:0]  vector_angle,

  input  logic [2:0]   rotation_slot,
  input  angle_field_t rotation_field,
  output logic [17:0]  rotation_angle,

  input  logic         pack_valid,
  input  logic [2:0]   pack_slot,
  input  logic [1:0]   pack_user,
  input  logic         pack_two_streams,
  input  logic         pack_last,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_last
);

  localparam int SLOT_BITS = $clog2(USER_TONES);
  localparam int FIELDS = 7;
  localparam int CODE_BITS = 60;
  localparam int COLUMN_TWO = 36;

  // code positions in the word, with phi21 and phi31 after phi11 and phi32 after phi22
  localparam int PHI11 = 0;
  localparam int PSI21 = 21;
  localparam int PSI31 = 26;
  localparam int PSI41 = 31;
  localparam int PHI22 = 36;
  localparam int PSI32 = 50;
  localparam int PSI42 = 55;

  // field f holds angle_field_t'(f + 1), that is a1 to a4 and then p21 to p41
  logic [17:0]          field_data [USER_TONES][FIELDS];
  logic [CODE_BITS-1:0] code_data [USER_TONES];

  // codes of the arriving angle, phi taken against the row angles of its slot
  logic [17:0] row_angle [3];
  logic [6:0]  phi [3];
  logic [4:0]  psi;

  for (genvar k = 0; k < 3; k++) begin : g_phi
    logic [17:0] difference;

    assign row_angle[k] = field_data[angle_slot[SLOT_BITS-1:0]][k];
    assign difference = row_angle[k] - vector_angle;
    assign phi[k] = difference[17:11];
  end

  // psi is read as signed, a negative angle codes 0 and codes above 31 saturate
  always_comb begin
    if (vector_angle[17]) begin
      psi = '0;
    end else if (vector_angle[16]) begin
      psi = '1;
    end else begin
      psi = vector_angle[15:11];
    end
  end

  // code groups in angle_code_t order, each written by one vectoring result
  localparam int GROUPS = 7;

  function automatic int group_base(int group);
    case (group)
      0: return PHI11;
      1: return PHI22;
      2: return PSI21;
      3: return PSI31;
      4: return PSI41;
      5: return PSI32;
      default: return PSI42;
    endcase
  endfunction

  function automatic int group_width(int group);
    case (group)
      0: return 21;
      1: return 14;
      default: return 5;
    endcase
  endfunction

  logic [20:0] group_data [GROUPS];

  assign group_data[0] = {phi[2], phi[1], phi[0]};
  assign group_data[1] = {7'd0, phi[2], phi[1]};

  for (genvar g = 2; g < GROUPS; g++) begin : g_psi
    assign group_data[g] = {16'd0, psi};
  end

  // angle word of each slot, a clock gate on every field and code group
  for (genvar s = 0; s < USER_TONES; s++) begin : g_slot
    logic slot_write;

    assign slot_write = angle_write && angle_slot == 3'(s);

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic        field_clk;
      logic [17:0] angle;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write && angle_field == angle_field_t'(f + 1)),
        .test_enable (test_enable),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        angle <= vector_angle;
      end

      assign field_data[s][f] = angle;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_code
      localparam int BASE = group_base(g);
      localparam int WIDTH = group_width(g);

      logic             code_clk;
      logic [WIDTH-1:0] code;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write && angle_code == angle_code_t'(g + 1)),
        .test_enable (test_enable),
        .gated_clk   (code_clk)
      );

      always_ff @(posedge code_clk) begin
        code <= group_data[g][WIDTH-1:0];
      end

      assign code_data[s][BASE +: WIDTH] = code;
    end
  end

  // angle of the rotation issued this cycle, for both pipelines
  logic [2:0] rotation_index;

  assign rotation_index = rotation_field - 3'd1;
  assign rotation_angle = field_data[rotation_slot[SLOT_BITS-1:0]][rotation_index];

  // word
  logic                 word_clk;
  logic [CODE_BITS-1:0] packed_codes;

  assign packed_codes = code_data[pack_slot[SLOT_BITS-1:0]];

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pack_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data[COLUMN_TWO-1:0] <= packed_codes[COLUMN_TWO-1:0];
    word_data[CODE_BITS-1:COLUMN_TWO] <= pack_two_streams ? packed_codes[CODE_BITS-1:COLUMN_TWO] : '0;
    word_data[61:60] <= pack_user;
    word_data[63:62] <= '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= pack_valid;
      word_last <= pack_valid && pack_last;
    end
  end

endmodule
