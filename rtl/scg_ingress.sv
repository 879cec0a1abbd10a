// Ingress and column write stage
module scg_ingress #(
  parameter int QUEUE_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         hold,
  output logic         held,
  output logic         tile_start,
  output logic         tile_fault,
  output logic         fault_type,
  output logic         fault_early,
  output logic         fault_late,

  output logic         row_valid,
  output logic         row_end,
  output logic [8:0]   row_beat,
  output logic [15:0]  row_bitmap,
  output logic [4:0]   row_count,
  output logic [511:0] beat_data,

  output logic         cw_valid,
  output logic [7:0]   cw_line,
  output logic         cw_half,
  output logic [511:0] cw_data,
  output logic         cw_check,
  input  logic         cw_accept,

  input  logic         g_marker_done,
  input  logic         q_pop,
  input  logic [1:0]   packer_extra
);

  localparam logic [4:0] CREDIT_LIMIT = 5'(QUEUE_DEPTH);
  localparam logic [3:0] MARKER_LIMIT = 4'd15;

  // framing state, with the decoded count kept beside it
  logic [9:0] beat_count;
  logic [3:0] count_marks;
  logic       dropping;
  logic       resync;
  logic [3:0] markers;

  // stage I
  logic       column_waiting;
  logic [8:0] beat_number;

  // column write stage W1, two entries
  logic [1:0]   entry_valid;
  logic         write_pointer;
  logic         read_pointer;
  logic [511:0] entry_data [2];
  logic [8:0]   entry_column [2];
  logic         head_valid;
  logic [8:0]   head_column;

  // queue credits
  logic [4:0] credits;
  logic [2:0] shadow_offset;

  // Each state register and tready take their next value from a table of the four kinds of beat
  // (row or column, with or without tlast), built from registers alone. The beat on the port and
  // s_axis_tvalid only pick the entry, so the input delay leaves most of the cycle to the table.
  typedef struct packed {
    logic       type_wrong;
    logic       tlast_early;
    logic       tlast_late;
    logic       fault;
    logic       good_row;
    logic       good_column;
    logic       tile_end;
    logic       starts;
    logic [9:0] beat_count;
    logic [3:0] count_marks;
    logic       dropping;
    logic       resync;
  } outcome_t;

  // what the beat after it will find: at a tile boundary, in the row phase, at row beat 0
  typedef struct packed {
    logic boundary;
    logic row_phase;
    logic row_first;
  } forecast_t;

  logic at_zero;
  logic at_column_last;
  logic at_row_first;
  logic at_last;
  logic [9:0] beat_count_plus;
  logic [3:0] marks_plus;

  // The count's marks (beat 0, column beat 511, row beat 0, row beat 511) are registers, decoded a cycle
  // ahead, so that the fault checks do not wait for a compare of the count.
  localparam logic [3:0] MARKS_ZERO = 4'b1000;

  assign at_zero = count_marks[3];
  assign at_column_last = count_marks[2];
  assign at_row_first = count_marks[1];
  assign at_last = count_marks[0];
  assign beat_count_plus = beat_count + 10'd1;
  assign marks_plus = {1'b0, beat_count == 10'd510, at_column_last, beat_count == 10'd1022};

  // outcome of each kind of beat
  outcome_t  outcome [4];
  forecast_t forecast [4];

  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      logic is_row;
      logic is_last;
      logic checking;

      is_row = kind[0];
      is_last = kind[1];
      checking = !dropping && !(resync && is_row);
      outcome[kind].type_wrong = checking && is_row != beat_count[9];
      outcome[kind].tlast_early = checking && is_last && !at_last;
      outcome[kind].tlast_late = checking && !is_last && at_last;
      outcome[kind].fault = outcome[kind].type_wrong || outcome[kind].tlast_early || outcome[kind].tlast_late;
      outcome[kind].good_row = checking && !outcome[kind].fault && is_row;
      outcome[kind].good_column = checking && !outcome[kind].fault && !is_row;
      outcome[kind].tile_end = checking && (outcome[kind].fault || at_last);
      outcome[kind].starts = checking && at_zero;
      outcome[kind].beat_count = beat_count;
      outcome[kind].count_marks = count_marks;
      outcome[kind].dropping = dropping;
      outcome[kind].resync = resync;
      forecast[kind].boundary = 1'b0;
      forecast[kind].row_phase = 1'b0;
      forecast[kind].row_first = 1'b0;
      if (dropping) begin
        outcome[kind].dropping = !is_last;
        forecast[kind].boundary = is_last;
      end else if (resync && is_row) begin
        outcome[kind].resync = !is_last;
        forecast[kind].boundary = 1'b1;
      end else begin
        outcome[kind].resync = 1'b0;
        if (outcome[kind].fault) begin
          outcome[kind].beat_count = 10'd0;
          outcome[kind].count_marks = MARKS_ZERO;
          outcome[kind].dropping = !is_last;
          forecast[kind].boundary = is_last;
        end else if (at_last) begin
          outcome[kind].beat_count = 10'd0;
          outcome[kind].count_marks = MARKS_ZERO;
          forecast[kind].boundary = 1'b1;
        end else begin
          outcome[kind].beat_count = beat_count_plus;
          outcome[kind].count_marks = marks_plus;
          forecast[kind].row_phase = beat_count[9] || at_column_last;
          forecast[kind].row_first = at_column_last;
        end
      end
    end
  end

  // outcome when no beat moves
  outcome_t  idle;
  forecast_t idle_forecast;

  always_comb begin
    idle = '0;
    idle.beat_count = beat_count;
    idle.count_marks = count_marks;
    idle.dropping = dropping;
    idle.resync = resync;
    idle_forecast.boundary = at_zero && !dropping;
    idle_forecast.row_phase = beat_count[9] && !dropping;
    idle_forecast.row_first = at_row_first && !dropping;
  end

  // pick the outcome of the beat on the port
  logic       accept;
  logic [1:0] kind;
  outcome_t   taken;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign kind = {s_axis_tlast, s_axis_tuser[0]};
  assign taken = accept ? outcome[kind] : idle;

  // report to the registers
  assign tile_start = taken.starts;
  assign tile_fault = taken.fault;
  assign fault_type = taken.type_wrong;
  assign fault_early = taken.tlast_early;
  assign fault_late = taken.tlast_late;
  assign held = hold && at_zero && !dropping;

  // count markers until they leave G1
  logic [3:0] markers_kept;
  logic [3:0] markers_grown;
  logic [3:0] markers_next;

  assign markers_kept = markers - {3'd0, g_marker_done};
  assign markers_grown = markers + 4'd1 - {3'd0, g_marker_done};
  assign markers_next = taken.tile_end ? markers_grown : markers_kept;
  assign cw_check = markers != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
      count_marks <= MARKS_ZERO;
      dropping <= 1'b0;
      resync <= 1'b1;
      markers <= 4'd0;
    end else begin
      beat_count <= taken.beat_count;
      count_marks <= taken.count_marks;
      dropping <= taken.dropping;
      resync <= taken.resync;
      markers <= markers_next;
    end
  end

  marks_decoded: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    count_marks == {beat_count == 10'd0, beat_count == 10'd511, beat_count == 10'd512, beat_count == 10'd1023});

  // move a waiting column beat into W1
  logic       column_move;
  logic       column_next;
  logic       entry_take;
  logic [1:0] entry_count;

  assign entry_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign column_move = column_waiting && entry_count != 2'd2;
  assign column_next = accept ? taken.good_column : column_waiting && !column_move;
  assign entry_take = cw_valid && cw_accept;

  // stage I control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_end <= 1'b0;
      column_waiting <= 1'b0;
    end else begin
      row_valid <= taken.good_row || taken.tile_end;
      row_end <= taken.tile_end;
      column_waiting <= column_next;
    end
  end

  // count the survivors of the beat on the port, so that the credit check starts from a register
  logic [1:0] pair_count [8];
  logic [2:0] quad_count [4];
  logic [3:0] octet_count [2];
  logic [4:0] beat_survivors;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_count[pair] = {1'b0, s_axis_tuser[2 * pair + 1]} + {1'b0, s_axis_tuser[2 * pair + 2]};
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_count[quad] = {1'b0, pair_count[2 * quad]} + {1'b0, pair_count[2 * quad + 1]};
    end
    for (int octet = 0; octet < 2; octet++) begin
      octet_count[octet] = {1'b0, quad_count[2 * octet]} + {1'b0, quad_count[2 * octet + 1]};
    end
    beat_survivors = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
  end

  // stage I data
  logic       beat_clk;
  logic [4:0] survivors;

  scg_clock_gate beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    row_bitmap <= taken.good_row ? s_axis_tuser[16:1] : 16'd0;
    survivors <= taken.good_row ? beat_survivors : 5'd0;
    beat_number <= beat_count[8:0];
  end

  assign row_beat = beat_number;
  assign row_count = survivors;

  // W1 entries
  logic [1:0] entry_write;

  assign entry_write[0] = column_move && !write_pointer;
  assign entry_write[1] = column_move && write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data;
    logic [8:0]   column;

    scg_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      column <= beat_number;
    end

    assign entry_data[entry] = data;
    assign entry_column[entry] = column;
  end

  // W1 pointers
  logic [1:0] valid_next;
  logic       read_next;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_write[entry]) begin
        valid_next[entry] = 1'b1;
      end else if (entry_take && read_pointer == 1'(entry)) begin
        valid_next[entry] = 1'b0;
      end else begin
        valid_next[entry] = entry_valid[entry];
      end
    end
    read_next = read_pointer ^ entry_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (column_move) begin
        write_pointer <= !write_pointer;
      end
      read_pointer <= read_next;
    end
  end

  // Keep the head entry's flag and column in registers of their own. The read pointer also selects the
  // 512 data bits, and its load would otherwise lie on the path through cw_accept to s_axis_tready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= valid_next[read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write[read_next]) begin
      head_column <= beat_number;
    end else begin
      head_column <= entry_column[read_next];
    end
  end

  head_entry: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && entry_valid[read_pointer] |-> (head_column == entry_column[read_pointer]));

  assign cw_valid = head_valid;
  assign cw_data = entry_data[read_pointer];
  assign cw_line = head_column[8:1];
  assign cw_half = head_column[0];

  // full words that the beat in stage I will give the word queue
  logic [4:0] packed_rows;
  logic [1:0] beat_words;

  assign packed_rows = {2'b00, shadow_offset} + survivors;
  assign beat_words = row_valid ? packed_rows[4:3] : 2'd0;

  // track queue entries in use or promised
  logic [4:0] credits_held;
  logic [4:0] credits_next;

  assign credits_held = credits + {3'd0, beat_words};

  // Add the late terms by picking from sums made ahead
  logic [4:0] credits_kept [4];
  logic [4:0] credits_popped [4];

  always_comb begin
    for (int extra = 0; extra < 4; extra++) begin
      credits_kept[extra] = credits_held + 5'(extra);
      credits_popped[extra] = credits_held + 5'(extra) - 5'd1;
    end
  end

  assign credits_next = q_pop ? credits_popped[packer_extra] : credits_kept[packer_extra];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd0;
      shadow_offset <= 3'd0;
    end else begin
      credits <= credits_next;
      if (row_valid) begin
        shadow_offset <= row_end ? 3'd0 : packed_rows[2:0];
      end
    end
  end

  // Keep room for two row beats of 16 survivors, the one on the port now and the next one.
  // The held credits are compared with every limit that packer_extra and q_pop can leave, since those two
  // arrive late, and they only pick the result.
  logic [2:0] fits_kept [4];
  logic [2:0] fits_popped [4];
  logic [2:0] fits;

  always_comb begin
    for (int extra = 0; extra < 4; extra++) begin
      for (int reserve = 0; reserve < 3; reserve++) begin
        fits_kept[extra][reserve] = int'(credits_held) <= int'(CREDIT_LIMIT) - extra - 2 * reserve;
        fits_popped[extra][reserve] = int'(credits_held) <= int'(CREDIT_LIMIT) + 1 - extra - 2 * reserve;
      end
    end
  end

  assign fits = q_pop ? fits_popped[packer_extra] : fits_kept[packer_extra];

  // keep stage I free for the next beat
  logic w1_full;
  logic column_blocked;

  assign w1_full = entry_count + {1'b0, column_move} == 2'd2 && !entry_take;
  assign column_blocked = column_waiting && !column_move && w1_full;

  // gather the reasons to stop the stream for each outcome
  logic markers_kept_none;
  logic markers_grown_none;
  logic markers_kept_full;
  logic markers_grown_full;
  logic ready_kind [4];
  logic ready_idle;
  logic ready_next;

  assign markers_kept_none = markers_kept == 4'd0;
  assign markers_grown_none = markers_grown == 4'd0;
  assign markers_kept_full = markers_kept == MARKER_LIMIT;
  assign markers_grown_full = markers_grown == MARKER_LIMIT;

  always_comb begin
    for (int kind_index = 0; kind_index < 4; kind_index++) begin
      logic none;
      logic full;
      logic queue_ok;

      none = outcome[kind_index].tile_end ? markers_grown_none : markers_kept_none;
      full = outcome[kind_index].tile_end ? markers_grown_full : markers_kept_full;
      // Need room for one row beat more for each of the beat itself and the row phase that follows it
      case ({outcome[kind_index].good_row, forecast[kind_index].row_phase})
        2'b11: queue_ok = fits[2];
        2'b00: queue_ok = fits[0];
        default: queue_ok = fits[1];
      endcase
      ready_kind[kind_index] = queue_ok && !full && !(outcome[kind_index].good_column && w1_full)
                               && !(forecast[kind_index].row_first && !none)
                               && !(hold && forecast[kind_index].boundary);
    end
    ready_idle = fits[{1'b0, idle_forecast.row_phase}] && !markers_kept_full && !column_blocked
                 && !(idle_forecast.row_first && !markers_kept_none) && !(hold && idle_forecast.boundary);
  end

  assign ready_next = accept ? ready_kind[kind] : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
