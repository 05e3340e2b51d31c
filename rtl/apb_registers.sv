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

  logic        done_request_sync;
  logic        done_ack;
  logic        abort_request_sync;
  logic        abort_ack;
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

  logic        apb_rst_clk_n;
  logic        both_in_reset;
  logic        core_rst_previous_n;

  logic        armed_level;
  logic        store_free_level;
  logic        engine_busy_level;

  logic        done_ack_sync;
  logic        done_pending;
  logic        done_raise;
  logic        done_request;
  logic        abort_ack_sync;
  logic        abort_pending;
  logic        abort_raise;
  logic        abort_request;
  logic [1:0]  abort_code_last;
  logic [1:0]  abort_code_held;

  logic        dropped_ack_sync;
  logic        dropped_latest_clk;
  logic [15:0] dropped_latest;
  logic        dropped_toggle;
  logic        dropped_snapshot;
  logic        dropped_held_clk;
  logic [15:0] dropped_held;

  // apb decode
  assign pready = apb_rst_n;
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
    .d   (done_request),
    .q   (done_request_sync)
  );

  sync_cell u_abort_sync (
    .clk (pclk),
    .d   (abort_request),
    .q   (abort_request_sync)
  );

  sync_cell u_dropped_sync (
    .clk (pclk),
    .d   (dropped_toggle),
    .q   (dropped_toggle_sync)
  );

  // done and abort events
  // An event is a request held by the core until this acknowledge returns, so events closer
  // than one handshake merge and none is lost. The acknowledges follow their requests during
  // an apb reset too, so a request still up when the reset ends is not taken as a new event.
  always_ff @(posedge pclk) begin
    done_ack <= done_request_sync;
    abort_ack <= abort_request_sync;
  end

  assign done_set = done_request_sync & ~done_ack;
  assign error_set = abort_request_sync & ~abort_ack;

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

  // dropped count mailbox, acknowledged during an apb reset too
  assign dropped_capture = dropped_toggle_sync ^ dropped_ack;

  always_ff @(posedge pclk) begin
    dropped_ack <= dropped_toggle_sync;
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

  // read data and response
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

  // Registered in every cycle of a transfer, and during an apb reset too, so that the response
  // holds through wait states and a transfer whose setup phase meets the reset.
  always_ff @(posedge pclk) begin
    read_register <= (psel & ~pwrite) ? read_data : 16'h0000;
    pslverr <= psel & ~address_mapped;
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

  sync_cell u_done_ack_sync (
    .clk (clk),
    .d   (done_ack),
    .q   (done_ack_sync)
  );

  sync_cell u_abort_ack_sync (
    .clk (clk),
    .d   (abort_ack),
    .q   (abort_ack_sync)
  );

  sync_cell u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_rst_clk_n)
  );

  // core reset flag
  // The flag is shown only once its acknowledge has been seen low, and an acknowledge is used
  // up when it clears the flag. One still high from an earlier reset therefore holds the flag
  // low until it falls, so the apb side sees one rise for each reset, while an acknowledge that
  // arrives during the reset counts for that reset.
  assign reset_flag_next = ~core_rst_n | (reset_flag & ~(reset_flag_ack_sync & reset_flag_ack_low_seen));
  assign reset_flag_ack_low_seen_next = core_rst_n & reset_flag & reset_flag_ack_sync & reset_flag_ack_low_seen
                                        ? 1'b0
                                        : reset_flag_ack_low_seen | ~reset_flag_ack_sync;

  always_ff @(posedge clk) begin
    reset_flag_ack_low_seen <= reset_flag_ack_low_seen_next;
    reset_flag <= reset_flag_next;
    reset_flag_shown <= reset_flag_next & reset_flag_ack_low_seen_next;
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

  // status levels
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed_level <= 1'b0;
      store_free_level <= 1'b0;
      engine_busy_level <= 1'b0;
    end else begin
      armed_level <= armed;
      store_free_level <= store_free;
      engine_busy_level <= engine_busy;
    end
  end

  // event requests
  // These flops and the dropped mailbox are reset only while both domains are in reset, as at
  // power-up. An event or a count from before a core reset therefore still reaches the apb side,
  // and so does one from just after an apb reset, which the core sees a few cycles late.
  assign both_in_reset = ~core_rst_n & ~apb_rst_clk_n;
  assign done_raise = done_pending & ~done_request & ~done_ack_sync;
  assign abort_raise = abort_pending & ~abort_request & ~abort_ack_sync;

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      done_pending <= 1'b0;
      done_request <= 1'b0;
      abort_pending <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      done_pending <= sounding_done | (done_pending & ~done_raise);
      done_request <= done_raise | (done_request & ~done_ack_sync);
      abort_pending <= abort | (abort_pending & ~abort_raise);
      abort_request <= abort_raise | (abort_request & ~abort_ack_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      abort_code_last <= abort_code;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_raise) begin
      abort_code_held <= abort_code_last;
    end
  end

  // dropped count snapshot
  // The count is copied in every cycle out of reset and in the first cycle of a core reset,
  // which still shows the count reached before it, so the mailbox keeps that count until the
  // reset ends.
  always_ff @(posedge clk) begin
    core_rst_previous_n <= core_rst_n;
  end

  assign dropped_snapshot = dropped_toggle == dropped_ack_sync;

  clock_gate u_dropped_latest_gate (
    .clk         (clk),
    .enable      (core_rst_n | core_rst_previous_n | both_in_reset),
    .test_enable (test_enable),
    .gated_clk   (dropped_latest_clk)
  );

  always_ff @(posedge dropped_latest_clk) begin
    if (both_in_reset) begin
      dropped_latest <= '0;
    end else begin
      dropped_latest <= dropped_count;
    end
  end

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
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
    dropped_held <= dropped_latest;
  end

endmodule
