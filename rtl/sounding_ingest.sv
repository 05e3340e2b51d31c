module sounding_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [2:0]  tuser,
  input  logic        tready,
  input  logic        arm,
  input  logic        store_released,
  input  logic        accumulate_idle,
  output logic        armed,
  output logic        store_full,
  output logic        store_free,
  output logic        kept_valid,
  output logic [7:0]  kept_tone,
  output logic [2:0]  kept_symbol,
  output logic [95:0] kept_data,
  output logic        abort,
  output logic [1:0]  abort_code,
  output logic [15:0] dropped_count
);

  logic         first_beat;
  logic [9:0]   beat_index;
  logic [2:0]   symbol;

  // store state, one flop per state; store_free and store_full are two of them
  logic         state_armed;
  logic         state_filling;
  logic         state_closing;

  // the port inputs meet only these few terms, everything else comes from registers
  logic accept;
  logic checking;
  logic kept_slot;
  logic last_slot;
  logic user_match;
  logic last_match;
  logic beat_good;
  logic abort_next;
  logic beat_start;
  logic beat_wrong;
  logic beat_final;
  logic written;

  assign accept = tvalid & tready;
  assign checking = state_filling | (state_armed & first_beat);
  assign last_slot = beat_index == 10'd999;
  assign user_match = tuser == symbol;
  assign last_match = tlast == last_slot;
  assign beat_good = checking & user_match & last_match;
  assign abort_next = accept & checking & (user_match ? !last_match : state_filling);

  // beats 0, 4, .., 496 and 503, 507, .., 999
  always_comb begin
    if (beat_index[1:0] == 2'd0) begin
      kept_slot = beat_index <= 10'd496;
    end else if (beat_index[1:0] == 2'd3) begin
      kept_slot = beat_index >= 10'd503;
    end else begin
      kept_slot = 1'b0;
    end
  end

  // symbol boundaries, tracked whether or not a sounding is armed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      beat_index <= '0;
    end else if (accept) begin
      first_beat <= tlast;
      beat_index <= tlast ? 10'd0 : beat_index + 10'd1;
    end
  end

  // expected ltf index, zero outside a sounding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol <= '0;
    end else if (accept) begin
      if (!beat_good) begin
        symbol <= '0;
      end else if (tlast) begin
        symbol <= symbol + 3'd1;
      end
    end
  end

  // store state
  assign beat_start = accept & state_armed & first_beat & user_match;
  assign beat_wrong = accept & state_filling & !(user_match & last_match);
  assign beat_final = accept & state_filling & user_match & last_match & tlast & (symbol == 3'd7);
  assign written = accumulate_idle & !kept_valid;

  // armed is its own flop, because it crosses into the apb domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_free <= 1'b1;
      state_armed <= 1'b0;
      state_filling <= 1'b0;
      state_closing <= 1'b0;
      store_full <= 1'b0;
      armed <= 1'b0;
    end else begin
      store_free <= (store_free & !arm) | (beat_start & !last_match) | beat_wrong | (store_full & store_released);
      state_armed <= (store_free & arm) | (state_armed & !beat_start);
      state_filling <= (beat_start & last_match) | (state_filling & !beat_wrong & !beat_final);
      state_closing <= beat_final | (state_closing & !written);
      store_full <= (state_closing & written) | (store_full & !store_released);
      armed <= (store_free & arm) | (state_armed & !(beat_start & !last_match)) | (state_filling & !beat_wrong & !beat_final);
    end
  end

  // kept beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else begin
      kept_valid <= accept & beat_good & kept_slot;
    end
  end

  // captured on every cycle and used only with kept_valid, so no input reaches a select
  always_ff @(posedge clk) begin
    kept_tone <= beat_index[9:2];
    kept_symbol <= symbol;
    kept_data <= tdata;
  end

  // aborts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
      abort_code <= '0;
    end else begin
      abort <= abort_next;
      if (abort_next) begin
        abort_code <= !user_match ? 2'd3 : (tlast ? 2'd1 : 2'd2);
      end
    end
  end

  // dropped beats, counted in the cycle they are taken so that a reset never loses the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (accept && !beat_good && (dropped_count != 16'hffff)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
