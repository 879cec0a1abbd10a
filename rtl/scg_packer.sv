// Offset carry and packer stage K
module scg_packer #(
  parameter int QUEUE_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_end,
  input  logic [4:0]   in_count,
  input  logic [8:0]   in_beat,
  input  logic [63:0]  in_lane,
  input  logic [511:0] in_codes,

  input  logic [4:0]   queue_occupancy,

  output logic         first_valid,
  output logic         first_marker,
  output logic [3:0]   first_count,
  output logic         second_valid,
  output logic         second_marker,
  output logic [3:0]   second_count,
  output logic [207:0] word_position,
  output logic [511:0] word_codes,
  output logic [1:0]   extra_written
);

  // Lane 23 of the 24-lane window is never filled (at most 7 + 16 rows), so it is not built.
  localparam int LANES = 23;
  localparam int GROUPS = 6;
  localparam int ROW_BITS = 45;
  localparam logic [4:0] QUEUE_LIMIT = 5'(QUEUE_DEPTH);

  // window of rows, code in the low bits, position above
  logic [ROW_BITS-1:0] window [LANES];

  // offset copies, one a group of four lanes, word counts for the two lowest groups
  logic [2:0] offset_copy [GROUPS];
  logic [1:0] words_copy [2];

  // control copy
  logic [4:0] fill;
  logic [3:0] markers_pending;

  // incoming rows on lanes 7 to 22, zero below and above
  logic [ROW_BITS-1:0] incoming [30];

  always_comb begin
    for (int lane = 0; lane < 30; lane++) begin
      incoming[lane] = '0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      incoming[lane + 7] = {in_beat, in_lane[4 * lane +: 4], in_codes[32 * lane +: 32]};
    end
  end

  // place new rows behind the partial word
  logic [ROW_BITS-1:0] window_next [LANES];

  always_comb begin
    // Pick each lane's row by a constant index for every offset, so that no index can leave the array.
    for (int lane = 0; lane < LANES; lane++) begin
      window_next[lane] = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (offset_copy[lane / 4] == 3'(shift)) begin
          window_next[lane] = incoming[lane + 7 - shift];
        end
      end
    end
    // Lane 7 is never held, since the offset is at most 7.
    for (int lane = 0; lane < 7; lane++) begin
      if (3'(lane) < offset_copy[lane / 4]) begin
        case (words_copy[lane / 4])
          2'd1: window_next[lane] = window[lane + 8];
          2'd2: window_next[lane] = window[lane + 16];
          default: window_next[lane] = window[lane];
        endcase
      end
    end
  end

  // decide what leaves for the word queue
  logic [1:0] full_words;
  logic [2:0] partial_rows;
  logic [4:0] room;
  logic [1:0] extra_room;
  logic       want_partial;
  logic       partial_taken;
  logic [1:0] marker_room;
  logic [1:0] markers_taken;

  assign full_words = fill[4:3];
  assign partial_rows = fill[2:0];
  assign room = QUEUE_LIMIT - queue_occupancy - {3'd0, full_words};
  assign want_partial = markers_pending != 4'd0 && partial_rows != 3'd0;

  // Flag the small values of the room by compares of the occupancy with constants, one set for each count of
  // full words, so that no subtraction lies ahead of the slot decisions
  logic [2:0] room_is_by [4];
  logic [2:0] room_is;
  logic [1:0] extra_base;

  always_comb begin
    for (int words = 0; words < 4; words++) begin
      for (int left = 0; left < 3; left++) begin
        room_is_by[words][left] = queue_occupancy == 5'(QUEUE_DEPTH - left - words);
      end
    end
  end

  assign room_is = room_is_by[full_words];
  assign extra_base = 2'd2 - full_words;

  always_comb begin
    extra_room = extra_base;
    for (int left = 0; left < 3; left++) begin
      if (room_is[left] && 2'(left) < extra_base) begin
        extra_room = 2'(left);
      end
    end
    partial_taken = want_partial && extra_room != 2'd0;
    marker_room = extra_room - {1'b0, partial_taken};
    markers_taken = marker_room;
    if (markers_pending < {2'd0, marker_room}) begin
      markers_taken = markers_pending[1:0];
    end
  end

  assign extra_written = {1'b0, partial_taken} + markers_taken;

  // fill the two queue slots in order
  always_comb begin
    first_valid = full_words != 2'd0 || extra_written != 2'd0;
    first_marker = full_words == 2'd0 && !partial_taken;
    first_count = 4'd0;
    if (full_words != 2'd0) begin
      first_count = 4'd8;
    end else if (partial_taken) begin
      first_count = {1'b0, partial_rows};
    end
    second_valid = 1'b0;
    second_marker = 1'b0;
    second_count = 4'd0;
    case (full_words)
      2'd2: begin
        second_valid = 1'b1;
        second_count = 4'd8;
      end
      2'd1: begin
        second_valid = extra_written != 2'd0;
        second_marker = !partial_taken;
        second_count = partial_taken ? {1'b0, partial_rows} : 4'd0;
      end
      default: begin
        second_valid = extra_written == 2'd2;
        second_marker = 1'b1;
      end
    endcase
  end

  for (genvar row = 0; row < 16; row++) begin : g_word
    assign word_codes[32 * row +: 32] = window[row][31:0];
    assign word_position[13 * row +: 13] = window[row][44:32];
  end

  // Work out the pending markers for each number taken, so that the late count only picks one
  logic [3:0] markers_left [4];

  always_comb begin
    for (int taken = 0; taken < 4; taken++) begin
      markers_left[taken] = markers_pending - 4'(taken) + {3'd0, in_valid && in_end};
    end
  end

  room_flags: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    room_is == {room == 5'd2, room == 5'd1, room == 5'd0});

  // carry the offset in every copy
  logic [4:0] added_rows;

  assign added_rows = in_valid ? in_count : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        offset_copy[group] <= 3'd0;
      end
      for (int group = 0; group < 2; group++) begin
        words_copy[group] <= 2'd0;
      end
      fill <= 5'd0;
      markers_pending <= 4'd0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        offset_copy[group] <= partial_taken ? 3'd0 : offset_copy[group] + added_rows[2:0];
      end
      for (int group = 0; group < 2; group++) begin
        words_copy[group] <= partial_taken ? 2'd0 : 2'(({2'b00, offset_copy[group]} + added_rows) >> 3);
      end
      fill <= partial_taken ? 5'd0 : {2'b00, partial_rows} + added_rows;
      markers_pending <= markers_left[markers_taken];
    end
  end

  // window registers, gated by lane group
  logic window_enable;

  assign window_enable = in_valid || full_words != 2'd0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = 4 * group;
    localparam int LAST = (4 * group + 3 < LANES) ? 4 * group + 3 : LANES - 1;

    logic                group_clk;
    logic [ROW_BITS-1:0] rows [LAST - FIRST + 1];

    scg_clock_gate window_gate (
      .clk       (clk),
      .enable    (window_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int lane = FIRST; lane <= LAST; lane++) begin
        rows[lane - FIRST] <= window_next[lane];
      end
    end

    for (genvar lane = FIRST; lane <= LAST; lane++) begin : g_lane
      assign window[lane] = rows[lane - FIRST];
    end
  end

endmodule
