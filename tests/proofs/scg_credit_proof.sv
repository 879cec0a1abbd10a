// Word queue credit proofs
module scg_credit_cut #(
  parameter bit JUDGE_FROM_START = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         hold,
  input  logic         cw_accept,
  input  logic         pop_request,
  input  logic         leave_request,
  output logic         credits_over,
  output logic         credits_past_seven,
  output logic         forecast_column,
  output logic         forecast_unreset
);

  localparam int QUEUE_DEPTH = 11;

  // Hold the port reset low until the first clock edge, so that the main reset is applied first
  logic started = 1'b0;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign port_rst_n = rst_n && started;

  // main reset
  logic main_rst_n;

  scg_reset_sync main_reset (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (main_rst_n)
  );

  // ingress
  logic         s_axis_tready;
  logic         held;
  logic         tile_start;
  logic         tile_fault;
  logic         fault_type;
  logic         fault_early;
  logic         fault_late;
  logic         row_valid;
  logic         row_end;
  logic [8:0]   row_beat;
  logic [15:0]  row_bitmap;
  logic [4:0]   row_count;
  logic [511:0] beat_data;
  logic         cw_valid;
  logic [7:0]   cw_line;
  logic         cw_half;
  logic [511:0] cw_data;
  logic         cw_check;
  logic         g_marker_done;
  logic         q_pop;
  logic [1:0]   packer_extra;

  scg_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) ingress (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (1'b0),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .hold          (hold),
    .held          (held),
    .tile_start    (tile_start),
    .tile_fault    (tile_fault),
    .fault_type    (fault_type),
    .fault_early   (fault_early),
    .fault_late    (fault_late),
    .row_valid     (row_valid),
    .row_end       (row_end),
    .row_beat      (row_beat),
    .row_bitmap    (row_bitmap),
    .row_count     (row_count),
    .beat_data     (beat_data),
    .cw_valid      (cw_valid),
    .cw_line       (cw_line),
    .cw_half       (cw_half),
    .cw_data       (cw_data),
    .cw_check      (cw_check),
    .cw_accept     (cw_accept),
    .g_marker_done (g_marker_done),
    .q_pop         (q_pop),
    .packer_extra  (packer_extra)
  );

  // prefix popcount
  logic         popcount_valid;
  logic         popcount_end;
  logic [4:0]   popcount_count;
  logic [8:0]   popcount_beat;
  logic [15:0]  popcount_selected;
  logic [63:0]  popcount_shift;
  logic [511:0] popcount_codes;

  scg_popcount popcount (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (1'b0),
    .in_valid     (row_valid),
    .in_end       (row_end),
    .in_beat      (row_beat),
    .in_bitmap    (row_bitmap),
    .in_count     (row_count),
    .in_codes     (beat_data),
    .out_valid    (popcount_valid),
    .out_end      (popcount_end),
    .out_count    (popcount_count),
    .out_beat     (popcount_beat),
    .out_selected (popcount_selected),
    .out_shift    (popcount_shift),
    .out_codes    (popcount_codes)
  );

  // compaction butterfly
  logic         compact_valid;
  logic         compact_end;
  logic [4:0]   compact_count;
  logic [8:0]   compact_beat;
  logic [63:0]  compact_lane;
  logic [511:0] compact_codes;

  scg_butterfly butterfly (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (1'b0),
    .in_valid    (popcount_valid),
    .in_end      (popcount_end),
    .in_count    (popcount_count),
    .in_beat     (popcount_beat),
    .in_selected (popcount_selected),
    .in_shift    (popcount_shift),
    .in_codes    (popcount_codes),
    .out_valid   (compact_valid),
    .out_end     (compact_end),
    .out_count   (compact_count),
    .out_beat    (compact_beat),
    .out_lane    (compact_lane),
    .out_codes   (compact_codes)
  );

  // packer
  logic [4:0]   queue_occupancy;
  logic         first_valid;
  logic         first_marker;
  logic [3:0]   first_count;
  logic         second_valid;
  logic         second_marker;
  logic [3:0]   second_count;
  logic [207:0] word_position;
  logic [511:0] word_codes;

  scg_packer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) packer (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (1'b0),
    .in_valid        (compact_valid),
    .in_end          (compact_end),
    .in_count        (compact_count),
    .in_beat         (compact_beat),
    .in_lane         (compact_lane),
    .in_codes        (compact_codes),
    .queue_occupancy (queue_occupancy),
    .first_valid     (first_valid),
    .first_marker    (first_marker),
    .first_count     (first_count),
    .second_valid    (second_valid),
    .second_marker   (second_marker),
    .second_count    (second_count),
    .word_position   (word_position),
    .word_codes      (word_codes),
    .extra_written   (packer_extra)
  );

  // word queue
  logic         q_valid;
  logic         q_marker;
  logic [3:0]   q_count;
  logic [103:0] q_position;
  logic [255:0] q_codes;

  scg_word_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) word_queue (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (1'b0),
    .first_valid   (first_valid),
    .first_marker  (first_marker),
    .first_count   (first_count),
    .second_valid  (second_valid),
    .second_marker (second_marker),
    .second_count  (second_count),
    .word_position (word_position),
    .word_codes    (word_codes),
    .occupancy     (queue_occupancy),
    .q_valid       (q_valid),
    .q_marker      (q_marker),
    .q_count       (q_count),
    .q_position    (q_position),
    .q_codes       (q_codes),
    .q_pop         (q_pop)
  );

  // The gather pops only a valid head. A popped end marker passes G0 and G1 and leaves G1 at a time that
  // the gather chooses, one marker at a time, and g_marker_done follows a cycle later.
  logic [4:0] gather_markers;
  logic       marker_leave;

  assign q_pop = pop_request && q_valid;
  assign marker_leave = leave_request && gather_markers != 5'd0 && !g_marker_done;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      gather_markers <= 5'd0;
      g_marker_done <= 1'b0;
    end else begin
      gather_markers <= gather_markers + {4'd0, q_pop && q_marker} - {4'd0, marker_leave};
      g_marker_done <= marker_leave;
    end
  end

  // Judge only states that follow a clock edge of the main reset
  logic armed = JUDGE_FROM_START;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      armed <= 1'b1;
    end
  end

  // Name the state of the stages from I to G
  logic       row_valid_i;
  logic       row_end_i;
  logic [6:0] rows_i;
  logic [6:0] rows_p;
  logic [6:0] rows_b1;
  logic [6:0] rows_b2;
  logic [6:0] fill;
  logic [6:0] fill_words;
  logic [6:0] fill_rows;
  logic [3:0] markers_k;
  logic [6:0] credits;
  logic [6:0] occupancy;
  logic [6:0] beat_words;
  logic [3:0] markers;

  assign row_valid_i = ingress.row_valid;
  assign row_end_i = ingress.row_end;
  assign rows_i = row_valid_i ? 7'(ingress.survivors) : 7'd0;
  assign rows_p = 7'(popcount_count);
  assign rows_b1 = 7'(butterfly.middle_count);
  assign rows_b2 = 7'(compact_count);
  assign fill = 7'(packer.fill);
  assign fill_words = {5'd0, fill[4:3]};
  assign fill_rows = {4'd0, fill[2:0]};
  assign markers_k = packer.markers_pending;
  assign credits = 7'(ingress.credits);
  assign occupancy = 7'(queue_occupancy);
  assign beat_words = 7'(ingress.beat_words);
  assign markers = ingress.markers;

  // Count the end markers held in the word queue, head first, then the ring from the read pointer
  localparam int RING = QUEUE_DEPTH - 1;

  logic [RING-1:0] ring_marker;
  logic [RING-1:0] ring_held;
  logic [RING-1:0] ring_youngest;
  logic [3:0]      queue_markers;
  logic            queue_youngest_marker;

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    assign ring_marker[entry] = word_queue.g_ring[entry].data[364];
  end

  always_comb begin
    int read_index;
    read_index = 0;
    for (int entry = 0; entry < RING; entry++) begin
      if (word_queue.read_select[entry]) begin
        read_index = entry;
      end
    end
    for (int entry = 0; entry < RING; entry++) begin
      int age;
      age = (entry - read_index + RING) % RING;
      ring_held[entry] = age < int'(word_queue.ring_count);
      ring_youngest[entry] = age == int'(word_queue.ring_count) - 1;
    end
    queue_markers = {3'd0, word_queue.head_valid && q_marker};
    queue_youngest_marker = word_queue.head_valid && q_marker;
    for (int entry = 0; entry < RING; entry++) begin
      queue_markers = queue_markers + {3'd0, ring_held[entry] && ring_marker[entry]};
      if (ring_youngest[entry] && word_queue.ring_count != 5'd0) begin
        queue_youngest_marker = ring_marker[entry];
      end
    end
  end

  // Keep the word queue's counts and pointers in step
  logic [RING-1:0] write_expected;
  logic            queue_lemmas;

  always_comb begin
    int shift;
    shift = int'(word_queue.ring_count) % RING;
    write_expected = (RING)'(word_queue.read_select << shift) | (RING)'(word_queue.read_select >> (RING - shift));
  end

  assign queue_lemmas = occupancy == 7'(word_queue.head_valid) + 7'(word_queue.ring_count)
                        && (word_queue.head_valid || word_queue.ring_count == 5'd0)
                        && word_queue.ring_count <= 5'(RING)
                        && $countones(word_queue.read_select) == 1
                        && word_queue.write_select == write_expected
                        && word_queue.write_odd == |(word_queue.write_select & word_queue.odd_entries);

  // Keep the ingress's decoded count marks in step with its beat count, as its own assertion states
  logic ingress_lemmas;

  assign ingress_lemmas = ingress.count_marks == {ingress.beat_count == 10'd0, ingress.beat_count == 10'd511,
                                                  ingress.beat_count == 10'd512, ingress.beat_count == 10'd1023}
                          && (!(ingress.dropping || ingress.resync) || ingress.beat_count == 10'd0);

  // Count rows only in valid stages, and no rows behind an end marker
  logic rows_none;
  logic order_lemmas;

  assign rows_none = rows_b2 == 7'd0 && rows_b1 == 7'd0 && rows_p == 7'd0 && rows_i == 7'd0;
  assign order_lemmas = (popcount_valid || (rows_p == 7'd0 && !popcount_end))
                        && (butterfly.middle_valid || (rows_b1 == 7'd0 && !butterfly.middle_end))
                        && (compact_valid || (rows_b2 == 7'd0 && !compact_end))
                        && (row_valid_i || !row_end_i)
                        && rows_i <= 7'd16 && rows_p <= 7'd16 && rows_b1 <= 7'd16 && rows_b2 <= 7'd16
                        && ((queue_markers == 4'd0 && gather_markers == 5'd0 && !g_marker_done)
                            || (fill == 7'd0 && rows_none))
                        && (markers_k == 4'd0 || rows_none)
                        && (!compact_end || (rows_b1 == 7'd0 && rows_p == 7'd0 && rows_i == 7'd0))
                        && (!butterfly.middle_end || (rows_p == 7'd0 && rows_i == 7'd0))
                        && (!popcount_end || rows_i == 7'd0);

  // Credits are the queue entries and the full words that the rows on their way to the packer will make, and
  // the ingress's copy of the packer offset is the offset after those rows
  logic [6:0] rows_ahead;
  logic       ends_ahead;
  logic       credit_lemmas;

  assign rows_ahead = fill_rows + rows_b2 + rows_b1 + rows_p;
  assign ends_ahead = markers_k != 4'd0 || compact_end || butterfly.middle_end || popcount_end;
  assign credit_lemmas = credits == occupancy + fill_words + (rows_ahead >> 3)
                         && (ends_ahead ? ingress.shadow_offset == 3'd0 : ingress.shadow_offset == rows_ahead[2:0])
                         && credits <= 7'(QUEUE_DEPTH)
                         && (!(s_axis_tready && ingress.beat_count[9] && !ingress.dropping)
                             || credits + beat_words <= 7'(QUEUE_DEPTH - 2))
                         && (!(row_valid_i && rows_i != 7'd0) || credits <= 7'(QUEUE_DEPTH - 2));

  // Every end marker accepted by the ingress is in one stage until g_marker_done takes it off, and none is
  // left once a tile's row beats have begun
  logic [6:0] markers_held;
  logic       marker_lemmas;

  assign markers_held = 7'(row_valid_i && row_end_i) + 7'(popcount_end) + 7'(butterfly.middle_end) + 7'(compact_end)
                        + 7'(markers_k) + 7'(queue_markers) + 7'(gather_markers) + 7'(g_marker_done);
  assign marker_lemmas = 7'(markers) == markers_held
                         && (!(ingress.beat_count[9] && ingress.beat_count != 10'd512 && !ingress.dropping)
                             || markers == 4'd0)
                         && (!(s_axis_tready && ingress.beat_count == 10'd512 && !ingress.dropping && !ingress.resync)
                             || markers == 4'd0);

  // In the column phase the youngest item of the stages from I to Q that holds anything is an end marker
  logic holds_i;
  logic holds_p;
  logic holds_b1;
  logic holds_b2;
  logic holds_k;
  logic youngest_marker;
  logic column_lemmas;

  assign holds_i = row_valid_i && (row_end_i || rows_i != 7'd0);
  assign holds_p = popcount_end || rows_p != 7'd0;
  assign holds_b1 = butterfly.middle_end || rows_b1 != 7'd0;
  assign holds_b2 = compact_end || rows_b2 != 7'd0;
  assign holds_k = markers_k != 4'd0 || fill != 7'd0;

  always_comb begin
    if (holds_i) begin
      youngest_marker = row_end_i;
    end else if (holds_p) begin
      youngest_marker = popcount_end;
    end else if (holds_b1) begin
      youngest_marker = butterfly.middle_end;
    end else if (holds_b2) begin
      youngest_marker = compact_end;
    end else if (holds_k) begin
      youngest_marker = markers_k != 4'd0;
    end else if (word_queue.head_valid) begin
      youngest_marker = queue_youngest_marker;
    end else begin
      youngest_marker = 1'b1;
    end
  end

  assign column_lemmas = ingress.beat_count[9] || youngest_marker;

  // Bit 4 of credits_held + packer_extra, the sum behind credits_kept and credits_popped, stays 0
  logic [6:0] credit_sum;

  assign credit_sum = credits + beat_words + 7'(packer_extra);
  assign credits_over = armed && !(credit_sum <= 7'd15 && ingress_lemmas && queue_lemmas && order_lemmas
                                   && credit_lemmas && marker_lemmas);

  // Refusal case: the same sum never passes 7, which a full queue reaches
  assign credits_past_seven = armed && credit_sum > 7'd7;

  // A column beat taken at column beat 511 with no marker in flight finds fits[1] equal to fits[0], so the
  // row-phase forecast of the column beat does not change s_axis_tready. The copies for beats with tlast
  // never take the forecast, and the row beat's copy is caught by the bench.
  logic forecast_same;

  assign forecast_same = (!(ingress.accept && ingress.kind == 2'd0 && ingress.forecast[0].row_phase
                            && ingress.markers_kept_none) || ingress.fits[1] == ingress.fits[0])
                         && !ingress.forecast[2].row_phase && !ingress.forecast[3].row_phase;
  assign forecast_column = armed && !(forecast_same && ingress_lemmas && queue_lemmas && order_lemmas
                                      && credit_lemmas && marker_lemmas && column_lemmas);

  // Refusal case: the forecast claim alone, which a cut judged from its first state, before any reset, breaks
  assign forecast_unreset = armed && !forecast_same;

endmodule

// Mutant 22: bit 4 of credits_held + packer_extra stuck at 0
module scg_credit_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         hold,
  input  logic         cw_accept,
  input  logic         pop_request,
  input  logic         leave_request
);

  logic credits_over;
  logic credits_past_seven;
  logic forecast_column;
  logic forecast_unreset;

  scg_credit_cut cut (.*);

  proof_check check (
    .bad (credits_over)
  );

endmodule

// Refusal: the credit sum is also claimed never to pass 7
module scg_credit_refusal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         hold,
  input  logic         cw_accept,
  input  logic         pop_request,
  input  logic         leave_request
);

  logic credits_over;
  logic credits_past_seven;
  logic forecast_column;
  logic forecast_unreset;

  scg_credit_cut cut (.*);

  proof_check check (
    .bad (credits_past_seven)
  );

endmodule

// Mutant 31: the row-phase forecast of a column beat without tlast stuck at 0
module scg_forecast_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         hold,
  input  logic         cw_accept,
  input  logic         pop_request,
  input  logic         leave_request
);

  logic credits_over;
  logic credits_past_seven;
  logic forecast_column;
  logic forecast_unreset;

  scg_credit_cut cut (.*);

  proof_check check (
    .bad (forecast_column)
  );

endmodule

// Refusal: the forecast claim judged from the first state, before any reset
module scg_forecast_refusal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         hold,
  input  logic         cw_accept,
  input  logic         pop_request,
  input  logic         leave_request
);

  logic credits_over;
  logic credits_past_seven;
  logic forecast_column;
  logic forecast_unreset;

  scg_credit_cut #(
    .JUDGE_FROM_START (1'b1)
  ) cut (.*);

  proof_check check (
    .bad (forecast_unreset)
  );

endmodule
