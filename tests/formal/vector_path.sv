module vector_path
  import givens_schedule_pkg::*;
#(
  parameter int USER_TONES = 6,
  parameter bit MUTANT = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          store_full,
  input  logic [7:0]    pair_user,
  input  logic [7:0]    pair_nc,
  input  logic          credit_available,

  // driven by the rest of the engine, so free here
  input  logic [35:0]   write_data [2],

  output logic          load_read,
  output logic [1:0]    load_pair,
  output logic [7:0]    load_tone,
  output logic          store_released,
  output logic          credit_take,
  output logic          write_enable [2],
  output logic [5:0]    write_addr [2],
  output write_source_t write_source [2],
  output logic          vector_valid,
  output logic          rotation_valid,
  output logic          givens_valid,
  output logic          angle_write,
  output logic [2:0]    angle_slot,
  output angle_field_t  angle_field,
  output angle_code_t   angle_code,
  output logic [2:0]    rotation_slot,
  output angle_field_t  rotation_field,
  output logic          pack_valid,
  output logic [2:0]    pack_slot,
  output logic [1:0]    pack_user,
  output logic          pack_two_streams,
  output logic          pack_last,
  output logic          sounding_done,
  output logic          engine_busy,
  output logic [35:0]   rotation_data [2],
  output logic          vector_out_valid,
  output logic [17:0]   vector_magnitude,
  output logic [17:0]   vector_angle
);

  logic [5:0]  read_addr [4];
  logic [35:0] read_data [4];
  logic        vector_magnitudes;

  // both alternatives carry one name, so that a path into either reads the same
  if (MUTANT) begin : g_sequencer
    givens_sequencer_mutant #(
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
  end else begin : g_sequencer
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
  end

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

  assign rotation_data[0] = read_data[2];
  assign rotation_data[1] = read_data[3];

  logic [17:0] vector_y;

  assign vector_y = vector_magnitudes ? read_data[1][17:0] : read_data[0][35:18];

  cordic_vectoring u_vectoring (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (vector_valid),
    .in_x          (read_data[0][17:0]),
    .in_y          (vector_y),
    .out_valid     (vector_out_valid),
    .out_magnitude (vector_magnitude),
    .out_angle     (vector_angle)
  );

endmodule
