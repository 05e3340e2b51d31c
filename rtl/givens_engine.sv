module givens_engine
  import givens_schedule_pkg::*;
#(
  parameter int USER_TONES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         store_full,
  input  logic [7:0]   pair_user,
  input  logic [7:0]   pair_nc,
  output logic         load_read,
  output logic [1:0]   load_pair,
  output logic [7:0]   load_tone,
  input  logic [255:0] load_data,
  output logic         store_released,

  input  logic         credit_available,
  output logic         credit_take,

  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_last,
  output logic         sounding_done,
  output logic         engine_busy
);

  logic [5:0]    read_addr [4];
  logic [35:0]   read_data [4];
  logic          write_enable [2];
  logic [5:0]    write_addr [2];
  logic [35:0]   write_data [2];
  write_source_t write_source [2];
  logic          vector_valid;
  logic          vector_magnitudes;
  logic          rotation_valid;
  logic          givens_valid;
  logic          angle_write;
  logic [2:0]    angle_slot;
  angle_field_t  angle_field;
  angle_code_t   angle_code;
  logic [2:0]    rotation_slot;
  angle_field_t  rotation_field;
  logic [17:0]   rotation_angle;
  logic          pack_valid;
  logic [2:0]    pack_slot;
  logic [1:0]    pack_user;
  logic          pack_two_streams;
  logic          pack_last;

  givens_sequencer #(
    .USER_TONES (USER_TONES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .store_full        (store_full),
    .pair_user         (pair_user),
    .pair_nc           (pair_nc),
    .load_read         (load_read),
    .load_pair         (load_pair),
    .load_tone         (load_tone),
    .store_released    (store_released),
    .credit_available  (credit_available),
    .credit_take       (credit_take),
    .read_addr         (read_addr),
    .write_enable      (write_enable),
    .write_addr        (write_addr),
    .write_source      (write_source),
    .vector_valid      (vector_valid),
    .vector_magnitudes (vector_magnitudes),
    .rotation_valid    (rotation_valid),
    .givens_valid      (givens_valid),
    .angle_write       (angle_write),
    .angle_slot        (angle_slot),
    .angle_field       (angle_field),
    .angle_code        (angle_code),
    .rotation_slot     (rotation_slot),
    .rotation_field    (rotation_field),
    .pack_valid        (pack_valid),
    .pack_slot         (pack_slot),
    .pack_user         (pack_user),
    .pack_two_streams  (pack_two_streams),
    .pack_last         (pack_last),
    .sounding_done     (sounding_done),
    .engine_busy       (engine_busy)
  );

  givens_regfile #(
    .ENTRIES (8 * USER_TONES)
  ) u_regfile (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // vectoring of one complex entry, or of the I parts of two magnitude entries
  logic [17:0] vector_y;
  logic [17:0] vector_magnitude;
  logic [17:0] vector_angle;

  assign vector_y = vector_magnitudes ? read_data[1][17:0] : read_data[0][35:18];

  cordic_vectoring u_vectoring (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (vector_valid),
    .in_x          (read_data[0][17:0]),
    .in_y          (vector_y),
    .out_valid     (),
    .out_magnitude (vector_magnitude),
    .out_angle     (vector_angle)
  );

  // a complex entry rotates on pipeline 0, and a Givens step puts the real parts of
  // its two entries on pipeline 0 and their imaginary parts on pipeline 1
  logic [17:0] real_y;
  logic [17:0] real_x_out;
  logic [17:0] real_y_out;
  logic [17:0] imaginary_x_out;
  logic [17:0] imaginary_y_out;

  assign real_y = givens_valid ? read_data[3][17:0] : read_data[2][35:18];

  cordic_rotation u_rotation_real (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (rotation_valid),
    .in_x        (read_data[2][17:0]),
    .in_y        (real_y),
    .in_angle    (rotation_angle),
    .out_valid   (),
    .out_x       (real_x_out),
    .out_y       (real_y_out)
  );

  cordic_rotation u_rotation_imaginary (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (givens_valid),
    .in_x        (read_data[2][35:18]),
    .in_y        (read_data[3][35:18]),
    .in_angle    (rotation_angle),
    .out_valid   (),
    .out_x       (imaginary_x_out),
    .out_y       (imaginary_y_out)
  );

  angle_quantizer #(
    .USER_TONES (USER_TONES)
  ) u_quantizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .angle_write      (angle_write),
    .angle_slot       (angle_slot),
    .angle_field      (angle_field),
    .angle_code       (angle_code),
    .vector_angle     (vector_angle),
    .rotation_slot    (rotation_slot),
    .rotation_field   (rotation_field),
    .rotation_angle   (rotation_angle),
    .pack_valid       (pack_valid),
    .pack_slot        (pack_slot),
    .pack_user        (pack_user),
    .pack_two_streams (pack_two_streams),
    .pack_last        (pack_last),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last)
  );

  // store elements sign-extended to 18 bits, column 1 loaded through write port 0 and column 2 through port 1
  logic [35:0] loaded [8];

  for (genvar e = 0; e < 8; e++) begin : g_loaded
    logic [15:0] element_i;
    logic [15:0] element_q;

    assign element_i = load_data[32*e +: 16];
    assign element_q = load_data[32*e+16 +: 16];
    assign loaded[e] = {{2{element_q[15]}}, element_q, {2{element_i[15]}}, element_i};
  end

  // write-back
  always_comb begin
    case (write_source[0])
      SOURCE_LOAD: write_data[0] = loaded[{1'b0, write_addr[0][1:0]}];
      SOURCE_VECTOR: write_data[0] = {18'd0, vector_magnitude};
      default: write_data[0] = {imaginary_x_out, real_x_out};
    endcase
  end

  always_comb begin
    case (write_source[1])
      SOURCE_LOAD: write_data[1] = loaded[{1'b1, write_addr[1][1:0]}];
      SOURCE_ROTATION: write_data[1] = {real_y_out, real_x_out};
      default: write_data[1] = {imaginary_y_out, real_y_out};
    endcase
  end

endmodule
