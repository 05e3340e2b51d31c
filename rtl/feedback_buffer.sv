module feedback_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic        credit_take,
  output logic        credit_available,
  output logic [63:0] fb_tdata,
  output logic        fb_tvalid,
  output logic        fb_tlast,
  input  logic        fb_tready
);

  // stored words carry word_last in bit 63, which the packing leaves at zero
  logic [63:0] new_word;

  assign new_word = {word_last, word_data[62:0]};

  // pointers count words with one wrap bit
  logic [10:0] write_index;
  logic [10:0] committed;
  logic [10:0] read_index;
  logic [10:0] reserved;

  // one-word buffer for a write that meets a read
  logic        held_valid;
  logic [9:0]  held_index;
  logic [63:0] held_word;

  // prefetch queue of three words, enough for one word per cycle
  logic        fetch_valid;
  logic [1:0]  fetch_macro;
  logic [63:0] entry_word [3];
  logic [2:0]  entry_valid;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  occupancy;

  logic [62:0] out_data;
  logic        transfer_pulse;

  logic [63:0] read_word [4];
  logic        read_issue;
  logic        collision;
  logic        write_direct;
  logic        head_valid;
  logic        out_load;
  logic        pop;

  assign occupancy = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign read_issue = (read_index != committed) & ((occupancy + 2'(fetch_valid)) < 2'd3);
  assign collision = read_issue & (read_index[1:0] == write_index[1:0]);
  assign write_direct = word_valid & !collision;

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      committed <= '0;
      held_valid <= 1'b0;
    end else begin
      write_index <= write_index + 11'(word_valid);
      committed <= committed + 11'(held_valid) + 11'(write_direct);
      held_valid <= word_valid & collision;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (word_valid & collision),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= write_index[9:0];
    held_word <= new_word;
  end

  // macros, word w in macro w mod 4; a held word never meets the read, which has moved on to the next macro
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic       read_macro;
    logic       write_held;
    logic       write_new;
    logic [7:0] address;

    assign read_macro = read_issue & (read_index[1:0] == 2'(macro));
    assign write_held = held_valid & (held_index[1:0] == 2'(macro));
    assign write_new = write_direct & (write_index[1:0] == 2'(macro));
    assign address = read_macro ? read_index[9:2] : (write_held ? held_index[9:2] : write_index[9:2]);

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_macro | write_held | write_new),
      .we    (write_held | write_new),
      .addr  (address),
      .wdata (write_held ? held_word : new_word),
      .rdata (read_word[macro])
    );
  end

  // reads into the prefetch queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      fetch_valid <= 1'b0;
      queue_tail <= '0;
    end else begin
      read_index <= read_index + 11'(read_issue);
      fetch_valid <= read_issue;
      if (fetch_valid) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetch_macro <= read_index[1:0];
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fetch_valid & (queue_tail == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= read_word[fetch_macro];
    end

    assign entry_word[entry] = word;
  end

  // stream output; fb_tready reaches only these load terms, and fb_tlast is reset like a control output
  assign head_valid = entry_valid[queue_head];
  assign out_load = !fb_tvalid | fb_tready;
  assign pop = out_load & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      queue_head <= '0;
      fb_tvalid <= 1'b0;
      fb_tlast <= 1'b0;
      transfer_pulse <= 1'b0;
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        entry_valid[entry] <= (entry_valid[entry] & !(pop & (queue_head == 2'(entry)))) | (fetch_valid & (queue_tail == 2'(entry)));
      end
      if (pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
        fb_tlast <= entry_word[queue_head][63];
      end
      fb_tvalid <= rst_next_n & (out_load ? head_valid : fb_tvalid);
      transfer_pulse <= fb_tvalid & fb_tready;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry_word[queue_head][62:0];
  end

  assign fb_tdata = {1'b0, out_data};

  // reserved entries, released one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 11'(credit_take) - 11'(transfer_pulse);
    end
  end

  assign credit_available = !reserved[10];

endmodule
