module givens_sequencer
  import givens_schedule_pkg::*;
#(
  parameter int USER_TONES = 6
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          store_full,
  input  logic [7:0]    pair_user,
  input  logic [7:0]    pair_nc,
  output logic          load_read,
  output logic [1:0]    load_pair,
  output logic [7:0]    load_tone,
  output logic          store_released,
  input  logic          credit_available,
  output logic          credit_take,

  output logic [5:0]    read_addr [4],
  output logic          write_enable [2],
  output logic [5:0]    write_addr [2],
  output write_source_t write_source [2],

  output logic          vector_valid,
  output logic          vector_magnitudes,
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
  output logic          engine_busy
);

  localparam int INTERVAL = interval(USER_TONES);
  localparam int TONES = 250;

  // slot of a table entry, counted back from the turn by its stage
  function automatic logic [2:0] slot_of(logic [2:0] turn, logic [2:0] stage);
    if (turn >= stage) begin
      return turn - stage;
    end
    return 3'(int'(turn) + USER_TONES - int'(stage));
  endfunction

  // position of the coming cycle in the schedule
  logic [5:0] phase;
  logic [2:0] turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      turn <= '0;
    end else if (phase == 6'(INTERVAL - 1)) begin
      phase <= '0;
      turn <= turn == 3'(USER_TONES - 1) ? '0 : turn + 3'd1;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // user order, by user index and then by pair
  logic [3:0] active;
  logic [1:0] rank [4];
  logic [2:0] active_count;
  logic [1:0] walk_rank;
  logic [7:0] walk_tone;
  logic       walk_done;
  logic [1:0] walk_pair;
  logic       last_user_tone;
  logic       empty_release;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      active[p] = pair_nc[2*p +: 2] == 2'd1 || pair_nc[2*p +: 2] == 2'd2;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rank[p] = '0;
      for (int q = 0; q < 4; q++) begin
        if (active[q] && {pair_user[2*q +: 2], 2'(q)} < {pair_user[2*p +: 2], 2'(p)}) begin
          rank[p] = rank[p] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    active_count = '0;
    walk_pair = '0;
    for (int p = 0; p < 4; p++) begin
      active_count = active_count + 3'(active[p]);
      if (active[p] && rank[p] == walk_rank) begin
        walk_pair = 2'(p);
      end
    end
  end

  assign last_user_tone = walk_tone == 8'(TONES - 1) && 3'(walk_rank) == active_count - 3'd1;
  assign empty_release = store_full && !walk_done && active_count == '0;

  // loads, decided a cycle ahead so that every load output comes from a flop
  logic       load_go;
  logic [7:0] occupied;
  logic [1:0] slot_user [8];
  logic [7:0] slot_two_streams;
  logic [7:0] slot_pair_last;
  logic [7:0] slot_sounding_last;

  assign load_go = phase == '0 && store_full && !walk_done && active_count != '0 && credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_read <= 1'b0;
      store_released <= 1'b0;
      walk_rank <= '0;
      walk_tone <= '0;
      walk_done <= 1'b0;
    end else begin
      load_read <= load_go;
      store_released <= (load_go && last_user_tone) || empty_release;
      if (!store_full) begin
        walk_rank <= '0;
        walk_tone <= '0;
        walk_done <= 1'b0;
      end else if (empty_release) begin
        walk_done <= 1'b1;
      end else if (load_go) begin
        walk_tone <= walk_tone == 8'(TONES - 1) ? '0 : walk_tone + 8'd1;
        walk_rank <= walk_tone == 8'(TONES - 1) ? walk_rank + 2'd1 : walk_rank;
        walk_done <= last_user_tone;
      end
    end
  end

  assign credit_take = load_read;

  always_ff @(posedge clk) begin
    if (load_go) begin
      load_pair <= walk_pair;
      load_tone <= walk_tone;
      slot_user[turn] <= pair_user[2*walk_pair +: 2];
      slot_two_streams[turn] <= pair_nc[2*walk_pair +: 2] == 2'd2;
      slot_pair_last[turn] <= walk_tone == 8'(TONES - 1);
      slot_sounding_last[turn] <= last_user_tone;
    end
  end

  // a slot holds its user-tone from its load until its word is packed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      if (pack_valid) begin
        occupied[pack_slot] <= 1'b0;
      end
      if (load_go) begin
        occupied[turn] <= 1'b1;
      end
    end
  end

  // table entries of the coming cycle, dropped for empty slots
  vector_step_t   vector_next;
  rotation_step_t rotation_next;
  angle_step_t    angle_next;
  pack_step_t     pack_next;

  assign vector_next = vector_at(USER_TONES, int'(phase));
  assign rotation_next = rotation_at(USER_TONES, int'(phase));
  assign angle_next = angle_at(USER_TONES, int'(phase));
  assign pack_next = pack_at(USER_TONES, int'(phase));

  logic [2:0] vector_slot;
  logic [2:0] rotation_slot_next;
  logic [2:0] angle_slot_next;
  logic [2:0] pack_slot_next;
  logic       vector_go;
  logic       rotation_go;
  logic       angle_go;
  logic       pack_go;

  assign vector_slot = slot_of(turn, vector_next.stage);
  assign rotation_slot_next = slot_of(turn, rotation_next.stage);
  assign angle_slot_next = slot_of(turn, angle_next.stage);
  assign pack_slot_next = slot_of(turn, pack_next.stage);

  assign vector_go = vector_next.valid && occupied[vector_slot];
  assign rotation_go = rotation_next.valid && occupied[rotation_slot_next];
  assign angle_go = angle_next.valid && occupied[angle_slot_next];
  assign pack_go = pack_next.valid && occupied[pack_slot_next];

  // strobes
  logic pack_sounding_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      rotation_valid <= 1'b0;
      givens_valid <= 1'b0;
      angle_write <= 1'b0;
      pack_valid <= 1'b0;
      sounding_done <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      vector_valid <= vector_go;
      rotation_valid <= rotation_go;
      givens_valid <= rotation_go && rotation_next.givens;
      angle_write <= angle_go;
      pack_valid <= pack_go;
      sounding_done <= (pack_valid && pack_sounding_last) || empty_release;
      engine_busy <= store_full || occupied != '0;
    end
  end

  // addresses and selects, held while their port is idle
  always_ff @(posedge clk) begin
    if (vector_go) begin
      read_addr[0] <= {vector_slot, vector_next.entry_x};
      read_addr[1] <= {vector_slot, vector_next.entry_y};
      vector_magnitudes <= vector_next.operands == OPERANDS_MAGNITUDES;
    end
    if (rotation_go) begin
      read_addr[2] <= {rotation_slot_next, rotation_next.entry_x};
      read_addr[3] <= {rotation_slot_next, rotation_next.entry_y};
      rotation_slot <= rotation_slot_next;
      rotation_field <= rotation_next.field;
    end
    if (angle_go) begin
      angle_slot <= angle_slot_next;
      angle_field <= angle_next.field;
      angle_code <= angle_next.code;
    end
    if (pack_go) begin
      pack_slot <= pack_slot_next;
      pack_user <= slot_user[pack_slot_next];
      pack_two_streams <= slot_two_streams[pack_slot_next];
      pack_last <= slot_pair_last[pack_slot_next];
      pack_sounding_last <= slot_sounding_last[pack_slot_next];
    end
  end

  // write ports
  for (genvar port = 0; port < 2; port++) begin : g_write
    write_step_t write_next;
    logic [2:0]  write_slot;
    logic        write_go;

    assign write_next = port == 0 ? write0_at(USER_TONES, int'(phase)) : write1_at(USER_TONES, int'(phase));
    assign write_slot = slot_of(turn, write_next.stage);
    assign write_go = write_next.valid && occupied[write_slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[port] <= 1'b0;
      end else begin
        write_enable[port] <= write_go;
      end
    end

    always_ff @(posedge clk) begin
      if (write_go) begin
        write_addr[port] <= {write_slot, write_next.entry};
        write_source[port] <= write_next.source;
      end
    end
  end

endmodule
