module apb_registers (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        arm,
  output logic [7:0]  map_user,
  output logic [7:0]  map_nc,
  input  logic        armed,
  input  logic        store_free,
  input  logic        engine_busy,
  input  logic        sounding_done,
  input  logic        abort,
  input  logic [1:0]  abort_code,
  input  logic [15:0] dropped_count
);

  localparam logic [9:0] CtrlWord    = 10'd0;
  localparam logic [9:0] MapWord     = 10'd1;
  localparam logic [9:0] StatusWord  = 10'd2;
  localparam logic [9:0] DroppedWord = 10'd3;

  // apb side
  logic [9:0]  word_address;
  logic        setup_phase;
  logic        write_transfer;
  logic        ctrl_selected;
  logic        map_selected;
  logic        status_selected;
  logic        dropped_selected;
  logic        address_mapped;
  logic        start_write;
  logic        map_write;
  logic        status_write;

  logic        map_clk;
  logic [15:0] map_register;
  logic        start_load;
  logic        holding_clk;
  logic [15:0] map_holding;
  logic        start_pending;
  logic        start_request;
  logic        request_acknowledged;
  logic        request_rise;
  logic        withdraw;

  logic        reset_flag_sync;
  logic        reset_flag_ack;
  logic        core_reset_seen;
  logic        core_ready_sync;
  logic        start_ack_sync;
  logic        armed_sync;
  logic        store_free_sync;
  logic        engine_busy_sync;

  logic        done_toggle_sync;
  logic        done_toggle_delayed;
  logic        done_toggle_previous;
  logic        abort_toggle_sync;
  logic        abort_toggle_delayed;
  logic        abort_toggle_previous;
  logic        done_set;
  logic        error_set;

  logic        status_done;
  logic        status_error;
  logic        status_core_reset;
  logic        status_withdrawn;
  logic [1:0]  error_code;
  logic [3:0]  sticky_clear;

  logic        dropped_toggle_sync;
  logic        dropped_ack;
  logic        dropped_capture;
  logic        dropped_clk;
  logic [15:0] dropped_register;

  logic [15:0] read_data;
  logic [15:0] read_register;

  // core side
  logic        start_request_sync;
  logic        start_ack;
  logic        start_grant;
  logic        request_low_seen;
  logic        map_capture_clk;

  logic        reset_flag_ack_sync;
  logic        reset_flag_ack_low_seen;
  logic        reset_flag_ack_low_seen_next;
  logic        reset_flag;
  logic        reset_flag_next;
  logic        reset_flag_shown;
  logic        core_ready;

  logic        armed_level;
  logic        store_free_level;
  logic        engine_busy_level;
  logic        done_toggle;
  logic        abort_toggle;
  logic [1:0]  abort_code_held;

  logic        dropped_ack_sync;
  logic        dropped_toggle;
  logic        dropped_snapshot;
  logic        dropped_held_clk;
  logic [15:0] dropped_held;

  // apb decode
  assign pready = apb_rst_n;
  assign setup_phase = psel & ~penable;
  assign write_transfer = psel & penable & pwrite & apb_rst_n;

  assign word_address = paddr[11:2];
  assign ctrl_selected = word_address == CtrlWord;
  assign map_selected = word_address == MapWord;
  assign status_selected = word_address == StatusWord;
  assign dropped_selected = word_address == DroppedWord;
  assign address_mapped = ctrl_selected | map_selected | status_selected | dropped_selected;

  assign start_write = write_transfer & ctrl_selected & pwdata[0];
  assign map_write = write_transfer & map_selected;
  assign status_write = write_transfer & status_selected;

  // map
  clock_gate u_map_gate (
    .clk         (pclk),
    .enable      (map_write | ~apb_rst_n),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!apb_rst_n) begin
      map_register <= '0;
    end else begin
      map_register <= pwdata[15:0];
    end
  end

  // start request
  assign start_load = start_write & ~start_pending;

  clock_gate u_holding_gate (
    .clk         (pclk),
    .enable      (start_load),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  // read by the core only while the request is up, and not written again before the acknowledge
  always_ff @(posedge holding_clk) begin
    map_holding <= map_register;
  end

  assign request_acknowledged = start_request & start_ack_sync;
  assign core_reset_seen = reset_flag_sync & ~reset_flag_ack;
  assign withdraw = core_reset_seen & start_pending & ~request_acknowledged;
  assign request_rise = start_pending & ~start_request & ~start_ack_sync & ~reset_flag_sync & ~reset_flag_ack & core_ready_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      start_pending <= 1'b0;
    end else if (start_load) begin
      start_pending <= 1'b1;
    end else if (request_acknowledged | withdraw) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      start_request <= 1'b0;
    end else if (request_acknowledged | withdraw) begin
      start_request <= 1'b0;
    end else if (request_rise) begin
      start_request <= 1'b1;
    end
  end

  // core reset flag acknowledge
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      reset_flag_ack <= 1'b0;
    end else begin
      reset_flag_ack <= reset_flag_sync;
    end
  end

  // synchronizers into pclk
  sync_cell u_reset_flag_sync (
    .clk (pclk),
    .d   (reset_flag_shown),
    .q   (reset_flag_sync)
  );

  sync_cell u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  sync_cell u_start_ack_sync (
    .clk (pclk),
    .d   (start_ack),
    .q   (start_ack_sync)
  );

  sync_cell u_armed_sync (
    .clk (pclk),
    .d   (armed_level),
    .q   (armed_sync)
  );

  sync_cell u_store_free_sync (
    .clk (pclk),
    .d   (store_free_level),
    .q   (store_free_sync)
  );

  sync_cell u_engine_busy_sync (
    .clk (pclk),
    .d   (engine_busy_level),
    .q   (engine_busy_sync)
  );

  sync_cell u_done_sync (
    .clk (pclk),
    .d   (done_toggle),
    .q   (done_toggle_sync)
  );

  sync_cell u_abort_sync (
    .clk (pclk),
    .d   (abort_toggle),
    .q   (abort_toggle_sync)
  );

  sync_cell u_dropped_sync (
    .clk (pclk),
    .d   (dropped_toggle),
    .q   (dropped_toggle_sync)
  );

  // done and abort events
  // A core reset clears both toggles, which must not count as events. They are compared one
  // stage late so that core_ready_sync, which falls at the same clk edge, has arrived even when
  // its synchronizer resolves a cycle later. The flops have no reset, so the end of an apb
  // reset brings no event either.
  always_ff @(posedge pclk) begin
    done_toggle_delayed <= done_toggle_sync;
    done_toggle_previous <= done_toggle_delayed;
    abort_toggle_delayed <= abort_toggle_sync;
    abort_toggle_previous <= abort_toggle_delayed;
  end

  assign done_set = (done_toggle_delayed ^ done_toggle_previous) & core_ready_sync;
  assign error_set = (abort_toggle_delayed ^ abort_toggle_previous) & core_ready_sync;

  // status
  assign sticky_clear = status_write ? pwdata[11:8] : 4'b0000;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_core_reset <= 1'b0;
      status_withdrawn <= 1'b0;
    end else begin
      status_done <= done_set | (status_done & ~sticky_clear[0]);
      status_error <= error_set | (status_error & ~sticky_clear[1]);
      status_core_reset <= core_reset_seen | (status_core_reset & ~sticky_clear[2]);
      status_withdrawn <= withdraw | (status_withdrawn & ~sticky_clear[3]);
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      error_code <= 2'b00;
    end else if (error_set) begin
      error_code <= abort_code_held;
    end
  end

  // dropped count mailbox
  assign dropped_capture = dropped_toggle_sync ^ dropped_ack;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      dropped_ack <= 1'b0;
    end else begin
      dropped_ack <= dropped_toggle_sync;
    end
  end

  clock_gate u_dropped_gate (
    .clk         (pclk),
    .enable      (dropped_capture | ~apb_rst_n),
    .test_enable (test_enable),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!apb_rst_n) begin
      dropped_register <= '0;
    end else begin
      dropped_register <= dropped_held;
    end
  end

  // read data and response, registered in the setup phase
  always_comb begin
    read_data = '0;
    case (word_address)
      CtrlWord: begin
        read_data[0] = start_pending;
      end
      MapWord: begin
        read_data = map_register;
      end
      StatusWord: begin
        read_data[0] = start_pending;
        read_data[1] = armed_sync;
        read_data[2] = store_free_sync;
        read_data[3] = engine_busy_sync;
        read_data[4] = core_ready_sync;
        read_data[8] = status_done;
        read_data[9] = status_error;
        read_data[10] = status_core_reset;
        read_data[11] = status_withdrawn;
        read_data[13:12] = error_code;
      end
      DroppedWord: begin
        read_data = dropped_register;
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      read_register <= '0;
      pslverr <= 1'b0;
    end else begin
      read_register <= (setup_phase & ~pwrite) ? read_data : 16'h0000;
      pslverr <= setup_phase & ~address_mapped;
    end
  end

  assign prdata = {16'h0000, read_register};

  // synchronizers into clk
  sync_cell u_start_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_request_sync)
  );

  sync_cell u_reset_flag_ack_sync (
    .clk (clk),
    .d   (reset_flag_ack),
    .q   (reset_flag_ack_sync)
  );

  sync_cell u_dropped_ack_sync (
    .clk (clk),
    .d   (dropped_ack),
    .q   (dropped_ack_sync)
  );

  // core reset flag
  // After a reset that meets an acknowledge still high from an earlier reset, the flag is
  // shown low until that acknowledge falls. The apb side then sees it rise again, so no reset
  // is merged into the one before it.
  assign reset_flag_ack_low_seen_next = reset_flag_ack_low_seen | ~reset_flag_ack_sync;
  assign reset_flag_next = reset_flag & ~(reset_flag_ack_sync & reset_flag_ack_low_seen);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_flag_ack_low_seen <= 1'b0;
      reset_flag <= 1'b1;
      reset_flag_shown <= 1'b1;
    end else begin
      reset_flag_ack_low_seen <= reset_flag_ack_low_seen_next;
      reset_flag <= reset_flag_next;
      reset_flag_shown <= reset_flag_next & reset_flag_ack_low_seen_next;
    end
  end

  // start acknowledge
  // A request counts only once it has been seen low after the flag cleared, so a request
  // raised before a core reset is never taken.
  assign start_grant = start_request_sync & ~start_ack & store_free & request_low_seen & ~reset_flag;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_low_seen <= 1'b0;
      start_ack <= 1'b0;
      arm <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      request_low_seen <= request_low_seen | (~start_request_sync & ~reset_flag);
      start_ack <= start_request_sync & (start_ack | start_grant);
      arm <= start_grant;
      core_ready <= ~reset_flag & request_low_seen;
    end
  end

  clock_gate u_map_capture_gate (
    .clk         (clk),
    .enable      (start_grant | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (map_capture_clk)
  );

  always_ff @(posedge map_capture_clk) begin
    if (!core_rst_n) begin
      map_user <= '0;
      map_nc <= '0;
    end else begin
      map_user <= {map_holding[13:12], map_holding[9:8], map_holding[5:4], map_holding[1:0]};
      map_nc <= {map_holding[15:14], map_holding[11:10], map_holding[7:6], map_holding[3:2]};
    end
  end

  // status levels and event toggles
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed_level <= 1'b0;
      store_free_level <= 1'b0;
      engine_busy_level <= 1'b0;
      done_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      armed_level <= armed;
      store_free_level <= store_free;
      engine_busy_level <= engine_busy;
      done_toggle <= done_toggle ^ sounding_done;
      abort_toggle <= abort_toggle ^ abort;
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      abort_code_held <= abort_code;
    end
  end

  // dropped count snapshot
  // No snapshot is taken while the flag is set, because a core reset can leave the apb side
  // still capturing the held word until the flag handshake has passed.
  assign dropped_snapshot = core_rst_n & ~reset_flag & (dropped_toggle == dropped_ack_sync);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dropped_toggle <= 1'b0;
    end else begin
      dropped_toggle <= dropped_toggle ^ dropped_snapshot;
    end
  end

  clock_gate u_dropped_held_gate (
    .clk         (clk),
    .enable      (dropped_snapshot),
    .test_enable (test_enable),
    .gated_clk   (dropped_held_clk)
  );

  always_ff @(posedge dropped_held_clk) begin
    dropped_held <= dropped_count;
  end

endmodule
