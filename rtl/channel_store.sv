module channel_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         kept_valid,
  input  logic [7:0]   kept_tone,
  input  logic [2:0]   kept_symbol,
  input  logic [95:0]  kept_data,
  output logic         accumulate_idle,
  input  logic         load_read,
  input  logic [1:0]   load_pair,
  input  logic [7:0]   load_tone,
  output logic [255:0] load_data
);

  // negative entries of P4, bit 4 * row + column
  localparam logic [15:0] P4_NEGATIVE = 16'b0001_1000_0100_0010;

  logic         fetch_valid;
  logic [7:0]   fetch_tone;
  logic [2:0]   fetch_symbol;
  logic [95:0]  fetch_sample;
  logic         update_valid;
  logic [7:0]   update_tone;
  logic [2:0]   update_symbol;
  logic [95:0]  update_sample;
  logic [255:0] stored_word [4];
  logic [255:0] write_word [4];
  logic [255:0] read_word [4];
  logic         load_pending;
  logic [1:0]   load_pair_held;

  logic fetch_clk;
  logic update_clk;
  logic stored_clk;
  logic load_clk;

  logic read_accumulate;
  logic write_accumulate;
  logic stored_enable;

  // a kept beat reads in its own cycle and its write waits for any read in the same cycle
  assign read_accumulate = kept_valid & (kept_symbol != 3'd0);
  assign write_accumulate = update_valid & !kept_valid;
  assign stored_enable = fetch_valid & (fetch_symbol != 3'd0);
  assign accumulate_idle = !(kept_valid | fetch_valid | update_valid);

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      update_valid <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      fetch_valid <= kept_valid;
      update_valid <= fetch_valid | (update_valid & !write_accumulate);
      load_pending <= load_read;
    end
  end

  // fetch stage, the cycle in which the macros return the old sums
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (kept_valid),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_tone <= kept_tone;
    fetch_symbol <= kept_symbol;
    fetch_sample <= kept_data;
  end

  // update stage, held while a read takes the macros
  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_tone <= fetch_tone;
    update_symbol <= fetch_symbol;
    update_sample <= fetch_sample;
  end

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (stored_enable),
    .test_enable (test_enable),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      stored_word[pair] <= read_word[pair];
    end
  end

  // sums, symbol 0 starts from zero
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar column = 0; column < 2; column++) begin : g_column
      localparam int STREAM = 2 * pair + column;

      logic negative;

      assign negative = P4_NEGATIVE[4 * (STREAM % 4) + int'(update_symbol[1:0])] ^ ((STREAM >= 4) & update_symbol[2]);

      for (genvar row = 0; row < 4; row++) begin : g_row
        localparam int ELEMENT = 4 * column + row;

        logic [15:0] sample_i;
        logic [15:0] sample_q;
        logic [15:0] base_i;
        logic [15:0] base_q;

        assign sample_i = {{4{update_sample[24 * row + 11]}}, update_sample[24 * row +: 12]};
        assign sample_q = {{4{update_sample[24 * row + 23]}}, update_sample[24 * row + 12 +: 12]};
        assign base_i = (update_symbol == 3'd0) ? 16'd0 : stored_word[pair][32 * ELEMENT +: 16];
        assign base_q = (update_symbol == 3'd0) ? 16'd0 : stored_word[pair][32 * ELEMENT + 16 +: 16];
        assign write_word[pair][32 * ELEMENT +: 16] = negative ? base_i - sample_i : base_i + sample_i;
        assign write_word[pair][32 * ELEMENT + 16 +: 16] = negative ? base_q - sample_q : base_q + sample_q;
      end
    end
  end

  // macros
  for (genvar pair = 0; pair < 4; pair++) begin : g_macro
    logic       read_load;
    logic       enable;
    logic [7:0] address;

    assign read_load = load_read & (load_pair == 2'(pair));
    assign enable = read_accumulate | write_accumulate | read_load;
    assign address = write_accumulate ? update_tone : (kept_valid ? kept_tone : load_tone);

    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write_accumulate),
      .addr  (address),
      .wdata (write_word[pair]),
      .rdata (read_word[pair])
    );
  end

  // engine loads
  always_ff @(posedge clk) begin
    if (load_read) begin
      load_pair_held <= load_pair;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= read_word[load_pair_held];
  end

endmodule
