module registers_miter (
  input logic        pclk,
  input logic        apb_rst_n,
  input logic        clk,
  input logic        core_rst_n,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata,
  input logic        armed,
  input logic        store_free,
  input logic        engine_busy,
  input logic        sounding_done,
  input logic        abort,
  input logic [1:0]  abort_code,
  input logic [15:0] dropped_count
);

  // the clocks are free, so one solver step may move either of them, both or neither
  logic first;

  formal_start u_start (
    .first (first)
  );

  // functional mode
  logic test_enable;

  assign test_enable = 1'b0;

  // original and mutant
  logic [31:0] gold_prdata;
  logic        gold_pready;
  logic        gold_pslverr;
  logic        gold_arm;
  logic [7:0]  gold_map_user;
  logic [7:0]  gold_map_nc;

  logic [31:0] gate_prdata;
  logic        gate_pready;
  logic        gate_pslverr;
  logic        gate_arm;
  logic [7:0]  gate_map_user;
  logic [7:0]  gate_map_nc;

  apb_registers gold (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_enable   (test_enable),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (gold_prdata),
    .pready        (gold_pready),
    .pslverr       (gold_pslverr),
    .arm           (gold_arm),
    .map_user      (gold_map_user),
    .map_nc        (gold_map_nc),
    .armed         (armed),
    .store_free    (store_free),
    .engine_busy   (engine_busy),
    .sounding_done (sounding_done),
    .abort         (abort),
    .abort_code    (abort_code),
    .dropped_count (dropped_count)
  );

  apb_registers_mutant gate (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_enable   (test_enable),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (gate_prdata),
    .pready        (gate_pready),
    .pslverr       (gate_pslverr),
    .arm           (gate_arm),
    .map_user      (gate_map_user),
    .map_nc        (gate_map_nc),
    .armed         (armed),
    .store_free    (store_free),
    .engine_busy   (engine_busy),
    .sounding_done (sounding_done),
    .abort         (abort),
    .abort_code    (abort_code),
    .dropped_count (dropped_count)
  );

  // outputs
  logic outputs_same;

  assign outputs_same =
    gold_prdata == gate_prdata &&
    gold_pready == gate_pready &&
    gold_pslverr == gate_pslverr &&
    gold_arm == gate_arm &&
    gold_map_user == gate_map_user &&
    gold_map_nc == gate_map_nc;

  // apb side state
  logic apb_same;

  assign apb_same =
    gold.map_register == gate.map_register &&
    gold.map_holding == gate.map_holding &&
    gold.start_pending == gate.start_pending &&
    gold.start_request == gate.start_request &&
    gold.reset_flag_ack == gate.reset_flag_ack &&
    gold.done_ack == gate.done_ack &&
    gold.abort_ack == gate.abort_ack &&
    gold.status_done == gate.status_done &&
    gold.status_error == gate.status_error &&
    gold.status_core_reset == gate.status_core_reset &&
    gold.status_withdrawn == gate.status_withdrawn &&
    gold.error_code == gate.error_code &&
    gold.dropped_ack == gate.dropped_ack &&
    gold.dropped_register == gate.dropped_register &&
    gold.read_register == gate.read_register &&
    gold.pslverr == gate.pslverr;

  // core side state
  logic core_same;

  assign core_same =
    gold.request_low_seen == gate.request_low_seen &&
    gold.start_ack == gate.start_ack &&
    gold.arm == gate.arm &&
    gold.core_ready == gate.core_ready &&
    gold.map_user == gate.map_user &&
    gold.map_nc == gate.map_nc &&
    gold.reset_flag_ack_low_seen == gate.reset_flag_ack_low_seen &&
    gold.reset_flag == gate.reset_flag &&
    gold.reset_flag_shown == gate.reset_flag_shown &&
    gold.armed_level == gate.armed_level &&
    gold.store_free_level == gate.store_free_level &&
    gold.engine_busy_level == gate.engine_busy_level &&
    gold.done_pending == gate.done_pending &&
    gold.done_request == gate.done_request &&
    gold.abort_pending == gate.abort_pending &&
    gold.abort_request == gate.abort_request &&
    gold.abort_code_last == gate.abort_code_last &&
    gold.abort_code_held == gate.abort_code_held &&
    gold.core_rst_previous_n == gate.core_rst_previous_n &&
    gold.dropped_latest == gate.dropped_latest &&
    gold.dropped_toggle == gate.dropped_toggle &&
    gold.dropped_held == gate.dropped_held;

  // synchronizers, both directions
  logic sync_same;

  assign sync_same =
    gold.u_reset_flag_sync.first_stage == gate.u_reset_flag_sync.first_stage &&
    gold.u_reset_flag_sync.q == gate.u_reset_flag_sync.q &&
    gold.u_core_ready_sync.first_stage == gate.u_core_ready_sync.first_stage &&
    gold.u_core_ready_sync.q == gate.u_core_ready_sync.q &&
    gold.u_start_ack_sync.first_stage == gate.u_start_ack_sync.first_stage &&
    gold.u_start_ack_sync.q == gate.u_start_ack_sync.q &&
    gold.u_armed_sync.first_stage == gate.u_armed_sync.first_stage &&
    gold.u_armed_sync.q == gate.u_armed_sync.q &&
    gold.u_store_free_sync.first_stage == gate.u_store_free_sync.first_stage &&
    gold.u_store_free_sync.q == gate.u_store_free_sync.q &&
    gold.u_engine_busy_sync.first_stage == gate.u_engine_busy_sync.first_stage &&
    gold.u_engine_busy_sync.q == gate.u_engine_busy_sync.q &&
    gold.u_done_sync.first_stage == gate.u_done_sync.first_stage &&
    gold.u_done_sync.q == gate.u_done_sync.q &&
    gold.u_abort_sync.first_stage == gate.u_abort_sync.first_stage &&
    gold.u_abort_sync.q == gate.u_abort_sync.q &&
    gold.u_dropped_sync.first_stage == gate.u_dropped_sync.first_stage &&
    gold.u_dropped_sync.q == gate.u_dropped_sync.q &&
    gold.u_start_request_sync.first_stage == gate.u_start_request_sync.first_stage &&
    gold.u_start_request_sync.q == gate.u_start_request_sync.q &&
    gold.u_reset_flag_ack_sync.first_stage == gate.u_reset_flag_ack_sync.first_stage &&
    gold.u_reset_flag_ack_sync.q == gate.u_reset_flag_ack_sync.q &&
    gold.u_dropped_ack_sync.first_stage == gate.u_dropped_ack_sync.first_stage &&
    gold.u_dropped_ack_sync.q == gate.u_dropped_ack_sync.q &&
    gold.u_done_ack_sync.first_stage == gate.u_done_ack_sync.first_stage &&
    gold.u_done_ack_sync.q == gate.u_done_ack_sync.q &&
    gold.u_abort_ack_sync.first_stage == gate.u_abort_ack_sync.first_stage &&
    gold.u_abort_ack_sync.q == gate.u_abort_ack_sync.q &&
    gold.u_apb_reset_sync.first_stage == gate.u_apb_reset_sync.first_stage &&
    gold.u_apb_reset_sync.q == gate.u_apb_reset_sync.q;

  // clock-gate latches
  logic latch_same;

  assign latch_same =
    gold.u_map_gate.u_icg.enable_latch == gate.u_map_gate.u_icg.enable_latch &&
    gold.u_holding_gate.u_icg.enable_latch == gate.u_holding_gate.u_icg.enable_latch &&
    gold.u_dropped_gate.u_icg.enable_latch == gate.u_dropped_gate.u_icg.enable_latch &&
    gold.u_map_capture_gate.u_icg.enable_latch == gate.u_map_capture_gate.u_icg.enable_latch &&
    gold.u_dropped_latest_gate.u_icg.enable_latch == gate.u_dropped_latest_gate.u_icg.enable_latch &&
    gold.u_dropped_held_gate.u_icg.enable_latch == gate.u_dropped_held_gate.u_icg.enable_latch;

  // request_low_seen high only with reset_flag low. A core reset clears request_low_seen, which is
  // then set only while reset_flag is low, and reset_flag stays low until the next core reset. The
  // proof assumes this of its first state and asserts it of every later one.
  logic low_seen_after_flag;

  assign low_seen_after_flag = !gold.request_low_seen || !gold.reset_flag;

  // state, from one equal state after a core reset
  always_comb begin
    if (first) begin
      assume (outputs_same && apb_same && core_same && sync_same && latch_same);
      assume (low_seen_after_flag);
    end else begin
      assert (outputs_same);
      assert (apb_same);
      assert (core_same);
      assert (sync_same);
      assert (latch_same);
      assert (low_seen_after_flag);
    end
  end

endmodule
