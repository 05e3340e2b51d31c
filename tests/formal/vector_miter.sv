module vector_miter (
  input logic             clk,
  input logic             rst_n_next,
  input logic             store_full_next,
  input logic [7:0]       pair_user_next,
  input logic [7:0]       pair_nc_next,
  input logic             credit_available_next,
  input logic [1:0][35:0] write_data_next
);

  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // every driver of the path is a rising-edge flop
  logic        rst_n;
  logic        store_full;
  logic [7:0]  pair_user;
  logic [7:0]  pair_nc;
  logic        credit_available;
  logic [35:0] write_data [2];

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    store_full <= store_full_next;
    pair_user <= pair_user_next;
    pair_nc <= pair_nc_next;
    credit_available <= credit_available_next;
    write_data[0] <= write_data_next[0];
    write_data[1] <= write_data_next[1];
  end

  // functional mode
  logic test_enable;

  assign test_enable = 1'b0;

  // original and mutant, outputs read through their paths
  vector_path #(
    .MUTANT (1'b0)
  ) gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .store_full       (store_full),
    .pair_user        (pair_user),
    .pair_nc          (pair_nc),
    .credit_available (credit_available),
    .write_data       (write_data)
  );

  vector_path #(
    .MUTANT (1'b1)
  ) gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .store_full       (store_full),
    .pair_user        (pair_user),
    .pair_nc          (pair_nc),
    .credit_available (credit_available),
    .write_data       (write_data)
  );

  // outputs
  logic outputs_same;

  assign outputs_same =
    gold.load_read == gate.load_read &&
    gold.load_pair == gate.load_pair &&
    gold.load_tone == gate.load_tone &&
    gold.store_released == gate.store_released &&
    gold.credit_take == gate.credit_take &&
    gold.write_enable[0] == gate.write_enable[0] &&
    gold.write_enable[1] == gate.write_enable[1] &&
    gold.write_addr[0] == gate.write_addr[0] &&
    gold.write_addr[1] == gate.write_addr[1] &&
    gold.write_source[0] == gate.write_source[0] &&
    gold.write_source[1] == gate.write_source[1] &&
    gold.rotation_data[0] == gate.rotation_data[0] &&
    gold.rotation_data[1] == gate.rotation_data[1] &&
    gold.vector_valid == gate.vector_valid &&
    gold.rotation_valid == gate.rotation_valid &&
    gold.givens_valid == gate.givens_valid &&
    gold.angle_write == gate.angle_write &&
    gold.angle_slot == gate.angle_slot &&
    gold.angle_field == gate.angle_field &&
    gold.angle_code == gate.angle_code &&
    gold.rotation_slot == gate.rotation_slot &&
    gold.rotation_field == gate.rotation_field &&
    gold.pack_valid == gate.pack_valid &&
    gold.pack_slot == gate.pack_slot &&
    gold.pack_user == gate.pack_user &&
    gold.pack_two_streams == gate.pack_two_streams &&
    gold.pack_last == gate.pack_last &&
    gold.sounding_done == gate.sounding_done &&
    gold.engine_busy == gate.engine_busy &&
    gold.vector_out_valid == gate.vector_out_valid &&
    gold.vector_magnitude == gate.vector_magnitude &&
    gold.vector_angle == gate.vector_angle;

  // state, from one power-up state
  logic sequencer_same;
  logic read_same;
  logic regfile_same;
  logic vectoring_same;

  assign sequencer_same =
    gold.g_sequencer.u_sequencer.phase == gate.g_sequencer.u_sequencer.phase &&
    gold.g_sequencer.u_sequencer.turn == gate.g_sequencer.u_sequencer.turn &&
    gold.g_sequencer.u_sequencer.walk_rank == gate.g_sequencer.u_sequencer.walk_rank &&
    gold.g_sequencer.u_sequencer.walk_tone == gate.g_sequencer.u_sequencer.walk_tone &&
    gold.g_sequencer.u_sequencer.walk_done == gate.g_sequencer.u_sequencer.walk_done &&
    gold.g_sequencer.u_sequencer.occupied == gate.g_sequencer.u_sequencer.occupied &&
    gold.g_sequencer.u_sequencer.slot_user == gate.g_sequencer.u_sequencer.slot_user &&
    gold.g_sequencer.u_sequencer.slot_two_streams == gate.g_sequencer.u_sequencer.slot_two_streams &&
    gold.g_sequencer.u_sequencer.slot_pair_last == gate.g_sequencer.u_sequencer.slot_pair_last &&
    gold.g_sequencer.u_sequencer.slot_sounding_last == gate.g_sequencer.u_sequencer.slot_sounding_last &&
    gold.g_sequencer.u_sequencer.pack_sounding_last == gate.g_sequencer.u_sequencer.pack_sounding_last &&
    gold.g_sequencer.u_sequencer.vector_magnitudes == gate.g_sequencer.u_sequencer.vector_magnitudes &&
    gold.g_sequencer.u_sequencer.read_addr[2] == gate.g_sequencer.u_sequencer.read_addr[2] &&
    gold.g_sequencer.u_sequencer.read_addr[3] == gate.g_sequencer.u_sequencer.read_addr[3];

  // ports 0 and 1 agree whenever the CORDIC takes their words
  assign read_same =
    gold.g_sequencer.u_sequencer.read_addr[0] == gate.g_sequencer.u_sequencer.read_addr[0] &&
    gold.g_sequencer.u_sequencer.read_addr[1] == gate.g_sequencer.u_sequencer.read_addr[1];

  logic [47:0] entry_same;

  for (genvar e = 0; e < 48; e++) begin : g_entry
    assign entry_same[e] = gold.u_regfile.g_entry[e].g_used.stored == gate.u_regfile.g_entry[e].g_used.stored;
  end

  assign regfile_same = &entry_same;

  logic [17:0] stage_same;

  for (genvar i = 0; i < 18; i++) begin : g_iteration
    assign stage_same[i] =
      gold.u_vectoring.g_iteration[i].stage_x == gate.u_vectoring.g_iteration[i].stage_x &&
      gold.u_vectoring.g_iteration[i].stage_y == gate.u_vectoring.g_iteration[i].stage_y &&
      gold.u_vectoring.g_iteration[i].stage_z == gate.u_vectoring.g_iteration[i].stage_z;
  end

  assign vectoring_same = &stage_same &&
    gold.u_vectoring.valid == gate.u_vectoring.valid &&
    gold.u_vectoring.input_x == gate.u_vectoring.input_x &&
    gold.u_vectoring.input_y == gate.u_vectoring.input_y &&
    gold.u_vectoring.pre_x == gate.u_vectoring.pre_x &&
    gold.u_vectoring.pre_y == gate.u_vectoring.pre_y &&
    gold.u_vectoring.pre_z == gate.u_vectoring.pre_z &&
    gold.u_vectoring.gain_sum == gate.u_vectoring.gain_sum &&
    gold.u_vectoring.gain_carry == gate.u_vectoring.gain_carry &&
    gold.u_vectoring.gain_angle == gate.u_vectoring.gain_angle;

  always_comb begin
    if (first) begin
      assume (outputs_same && sequencer_same && read_same && regfile_same && vectoring_same);
    end else begin
      assert (outputs_same);
      assert (sequencer_same);
      assert (!gold.vector_valid || read_same);
      assert (regfile_same);
      assert (vectoring_same);
    end
  end

endmodule
