// Banked gather
module scg_gather #(
  parameter int ROB_DEPTH = 28
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   q_valid,
  input  logic                   q_marker,
  input  logic [3:0]             q_count,
  input  logic [103:0]           q_position,
  input  logic [255:0]           q_codes,
  output logic                   q_pop,
  input  logic                   cw_valid,
  input  logic [7:0]             cw_line,
  input  logic                   cw_half,
  input  logic [511:0]           cw_data,
  input  logic                   cw_check,
  output logic                   cw_accept,
  output logic                   g_marker_done,
  input  logic                   lat_clear,
  output logic [3:0]             g_latency_max,
  output logic [15:0]            g_replays,
  output logic [3:0]             g_write_valid,
  output logic [4*ROB_DEPTH-1:0] g_write_slot,
  output logic [127:0]           g_write_data,
  output logic [3:0]             g_code_valid,
  output logic [19:0]            g_code_slot,
  output logic [127:0]           g_code_data,
  input  logic [ROB_DEPTH-1:0]   r_free,
  output logic [5:0]             g_close_count,
  input  logic                   e_close_pending
);

  function automatic logic [ROB_DEPTH-1:0] rotate(input logic [ROB_DEPTH-1:0] value, input int amount);
    for (int i = 0; i < ROB_DEPTH; i++) begin
      rotate[(i + amount) % ROB_DEPTH] = value[i];
    end
  endfunction

  // G0 state
  logic        head_second;
  logic        g0_valid;
  logic        g0_marker;
  logic [3:0]  g0_rows;
  logic [3:0]  g0_last;
  logic [2:0]  g0_size;
  logic [3:0]  g0_age;
  logic [12:0] g0_position [4];
  logic [31:0] g0_codes [4];
  logic        g0_clock;

  // G1 state
  logic        g1_marker;
  logic [3:0]  g1_pending;
  logic        g1_clear;
  logic        g1_first;
  logic [3:0]  g1_latency;
  logic [2:0]  g1_losers;
  logic [12:0] g1_position [4];
  logic [31:0] g1_codes [4];
  logic [4:0]  g1_slot [4];
  logic [7:0]  g1_macro [4];
  logic [3:0]  g1_last;
  logic [3:0]  g1_older_macro [4];
  logic [3:0]  g1_older_conflict [4];
  logic        g1_clock;

  // Slot reservation state
  logic [ROB_DEPTH-1:0] reserved;
  logic [ROB_DEPTH-1:0] tail;
  logic [4:0]           tail_slot;
  logic [5:0]           reserve_count;
  logic                 bound_zero;
  logic [8:0]           bound_line;

  // G2 to G6 state
  logic [3:0]           g2_valid;
  logic [3:0]           g3_valid;
  logic [3:0]           g4_valid;
  logic [3:0]           g5_valid;
  logic [3:0]           g6_valid;
  logic [4:0]           g2_timed;
  logic [4:0]           g3_timed;
  logic [4:0]           g4_timed;
  logic [4:0]           g5_timed;
  logic [4:0]           g6_timed;
  logic [31:0]          g2_codes [4];
  logic [4:0]           g2_slot [4];
  logic [4:0]           g3_slot [4];
  logic [4:0]           g4_slot [4];
  logic [4:0]           g5_slot [4];
  logic [31:0]          g4_value [4];
  logic [31:0]          g5_value [4];
  logic [31:0]          g6_value [4];
  logic [ROB_DEPTH-1:0] g6_slot [4];
  logic                 g2_clock;
  logic                 g3_clock;
  logic                 g4_clock;
  logic                 g5_clock;
  logic                 g6_clock;

  // Combinational signals
  logic [3:0]           head_rows;
  logic [3:0]           head_last;
  logic [2:0]           head_size;
  logic                 g0_load;
  logic                 g0_fill;
  logic                 g1_take;
  logic                 g1_ready;
  logic                 marker_leave;
  logic [3:0]           slot_busy;
  logic                 slots_free;
  logic [ROB_DEPTH-1:0] reserve_mask;
  logic [ROB_DEPTH-1:0] tail_advanced;
  logic [4:0]           tail_slot_advanced;
  logic [4:0]           g0_slot [4];
  logic [7:0]           g0_macro [4];
  logic [3:0]           g0_older_macro [4];
  logic [3:0]           g0_older_conflict [4];
  logic [3:0]           first_on_macro;
  logic [3:0]           issue;
  logic [3:0]           first_losers;
  logic [3:0]           g0_first_on_macro;
  logic [3:0]           g0_issue;
  logic [2:0]           g0_losers;
  logic [7:0]           macro_read;
  logic [7:0]           macro_line [8];
  logic [1:0]           half_read;
  logic [3:0]           remaining;
  logic                 clear_taken;
  logic                 clear_kept;
  logic                 clear_next;
  logic [8:0]           next_line;
  logic [8:0]           bound_base;
  logic [8:0]           bound_taken;
  logic [8:0]           bound_kept;
  logic [8:0]           bound_next;
  logic [31:0]          lane_select [4];
  logic [127:0]         lane_word [4];
  logic [2:0]           loser_count;
  logic [15:0]          replay_sum;
  logic                 replays_saturate;

  // Take a group from the head of the word queue
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head_rows[j] = !q_marker && (q_count > (head_second ? 4'(j + 4) : 4'(j)));
    end
  end

  // Mark the group's last row and size ahead of G0, so that the slot check starts from registers
  always_comb begin
    head_last[0] = head_rows[0] && !head_rows[1];
    head_last[1] = head_rows[1] && !head_rows[2];
    head_last[2] = head_rows[2] && !head_rows[3];
    head_last[3] = head_rows[3];
    head_size = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (head_last[k]) begin
        head_size = 3'(k + 1);
      end
    end
  end

  assign g0_load = !g0_valid || g1_take;
  assign g0_fill = g0_load && q_valid;
  assign q_pop = g0_fill && (q_marker || head_second || q_count <= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_second <= 1'b0;
      g0_valid <= 1'b0;
      g0_marker <= 1'b0;
      g0_rows <= '0;
      g0_last <= '0;
      g0_size <= '0;
      g0_age <= '0;
    end else begin
      if (g0_fill) begin
        head_second <= !q_pop;
      end
      if (g0_load) begin
        g0_valid <= q_valid;
        g0_marker <= q_valid && q_marker;
        g0_rows <= q_valid ? head_rows : 4'b0000;
        g0_last <= q_valid ? head_last : 4'b0000;
        g0_size <= q_valid ? head_size : 3'd0;
        g0_age <= '0;
      end else if (g0_age != 4'd8) begin
        g0_age <= g0_age + 4'd1;
      end
    end
  end

  scg_clock_gate g0_gate (
    .clk       (clk),
    .enable    (g0_fill),
    .scan_en   (scan_en),
    .gated_clk (g0_clock)
  );

  always_ff @(posedge g0_clock) begin
    for (int j = 0; j < 4; j++) begin
      g0_position[j] <= head_second ? q_position[13*(j + 4) +: 13] : q_position[13*j +: 13];
      g0_codes[j] <= head_second ? q_codes[32*(j + 4) +: 32] : q_codes[32*j +: 32];
    end
  end

  // Decode the macros and compare the lanes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      g0_macro[j] = 8'b0000_0001 << {g0_position[j][4], g0_position[j][1:0]};
      for (int i = 0; i < 4; i++) begin
        g0_older_macro[j][i] = (i < j) && (g0_position[i][4] == g0_position[j][4]) && (g0_position[i][1:0] == g0_position[j][1:0]);
        g0_older_conflict[j][i] = g0_older_macro[j][i] && (g0_position[i][12:5] != g0_position[j][12:5]);
      end
    end
  end

  // Number the slots from the tail
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      g0_slot[j] = (32'(tail_slot) + j >= ROB_DEPTH) ? 5'(32'(tail_slot) + j - ROB_DEPTH) : 5'(32'(tail_slot) + j);
    end
  end

  // Check that the group's last slot is free
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_busy[k] = |(reserved & rotate(tail, k));
    end
    slots_free = !(|(g0_last & slot_busy));
  end

  // Prepare the reservation
  always_comb begin
    reserve_mask = '0;
    tail_advanced = tail;
    for (int k = 0; k < 4; k++) begin
      if (g0_rows[k]) begin
        reserve_mask = reserve_mask | rotate(tail, k);
      end
      if (g0_last[k]) begin
        tail_advanced = rotate(tail, k + 1);
      end
    end
    tail_slot_advanced = (tail_slot + 5'(g0_size) >= 5'(ROB_DEPTH)) ? tail_slot + 5'(g0_size) - 5'(ROB_DEPTH) : tail_slot + 5'(g0_size);
  end

  // Resolve the macro conflicts of G1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_on_macro[i] = g1_pending[i] && !(|(g1_pending & g1_older_macro[i]));
    end
    for (int j = 0; j < 4; j++) begin
      issue[j] = g1_pending[j] && !(|(first_on_macro & g1_older_conflict[j]));
    end
    first_losers = g1_first ? (g1_pending & ~issue) : 4'b0000;
  end

  // Count the positions of the group in G0 that will lose on their first try in G1, so that the replay count
  // starts from a register rather than from the issue logic of G1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      g0_first_on_macro[i] = g0_rows[i] && !(|(g0_rows & g0_older_macro[i]));
    end
    for (int j = 0; j < 4; j++) begin
      g0_issue[j] = g0_rows[j] && !(|(g0_first_on_macro & g0_older_conflict[j]));
    end
    g0_losers = 3'd0;
    for (int j = 0; j < 4; j++) begin
      g0_losers = g0_losers + 3'(g0_rows[j] && !g0_issue[j]);
    end
  end

  // Advance G1
  assign marker_leave = g1_marker && !e_close_pending && !g_marker_done;
  assign g1_ready = g1_marker ? marker_leave : g1_clear;
  assign g1_take = g0_valid && g1_ready && (g0_marker || slots_free);

  // Look ahead at the next G1 contents, so that the clear flag and the column bound come from registers
  // Both the group in G0 and the positions left in G1 are worked out, and g1_take, which arrives late, only
  // picks one of them.
  always_comb begin
    remaining = g1_pending & ~issue;
    clear_taken = 1'b1;
    clear_kept = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (g0_rows[j] && ((g0_older_conflict[j] & g0_rows) != 4'b0000)) begin
        clear_taken = 1'b0;
      end
      if (remaining[j] && ((g1_older_conflict[j] & remaining) != 4'b0000)) begin
        clear_kept = 1'b0;
      end
    end
    bound_base = (marker_leave || bound_zero) ? 9'd0 : next_line;
    bound_taken = bound_base;
    bound_kept = bound_base;
    for (int j = 3; j >= 0; j--) begin
      if (g0_rows[j]) begin
        bound_taken = {1'b0, g0_position[j][12:5]};
      end
      if (remaining[j]) begin
        bound_kept = {1'b0, g1_position[j][12:5]};
      end
    end
  end

  assign clear_next = g1_take ? clear_taken : clear_kept;
  assign bound_next = g1_take ? bound_taken : bound_kept;

  // Find the line after the last position that entered G1
  always_comb begin
    next_line = '0;
    for (int k = 0; k < 4; k++) begin
      if (g1_last[k]) begin
        next_line = {1'b0, g1_position[k][12:5]} + 9'(&g1_position[k][4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_clear <= 1'b1;
      bound_zero <= 1'b1;
      bound_line <= '0;
    end else begin
      g1_clear <= clear_next;
      bound_line <= bound_next;
      if (g1_take && !g0_marker) begin
        bound_zero <= 1'b0;
      end else if (marker_leave) begin
        bound_zero <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_marker <= 1'b0;
      g1_pending <= '0;
      g1_first <= 1'b0;
    end else if (g1_take) begin
      g1_marker <= g0_marker;
      g1_pending <= g0_rows;
      g1_first <= 1'b1;
    end else begin
      g1_pending <= g1_pending & ~issue;
      g1_first <= 1'b0;
      if (marker_leave) begin
        g1_marker <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (g1_take) begin
      g1_latency <= 4'd7 + g0_age;
      g1_losers <= g0_losers;
    end
  end

  scg_clock_gate g1_gate (
    .clk       (clk),
    .enable    (g1_take && !g0_marker),
    .scan_en   (scan_en),
    .gated_clk (g1_clock)
  );

  always_ff @(posedge g1_clock) begin
    for (int j = 0; j < 4; j++) begin
      g1_position[j] <= g0_position[j];
      g1_codes[j] <= g0_codes[j];
      g1_slot[j] <= g0_slot[j];
      g1_macro[j] <= g0_macro[j];
      g1_last[j] <= g0_last[j];
      g1_older_macro[j] <= g0_older_macro[j];
      g1_older_conflict[j] <= g0_older_conflict[j];
    end
  end

  // Reserve the group's slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      tail <= ROB_DEPTH'(1);
      tail_slot <= '0;
      reserve_count <= '0;
    end else begin
      if (g1_take && !g0_marker) begin
        reserved <= (reserved & ~r_free) | reserve_mask;
        tail <= tail_advanced;
        tail_slot <= tail_slot_advanced;
        reserve_count <= reserve_count + 6'(g0_size);
      end else begin
        reserved <= reserved & ~r_free;
      end
    end
  end

  // Signal the tile close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_marker_done <= 1'b0;
      g_close_count <= '0;
    end else begin
      g_marker_done <= marker_leave;
      if (marker_leave) begin
        g_close_count <= reserve_count;
      end
    end
  end

  // Address each macro with its oldest position
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_read[m] = 1'b0;
      macro_line[m] = '0;
      for (int j = 0; j < 4; j++) begin
        macro_read[m] = macro_read[m] | (first_on_macro[j] & g1_macro[j][m]);
        macro_line[m] = macro_line[m] | ({8{first_on_macro[j] & g1_macro[j][m]}} & g1_position[j][12:5]);
      end
    end
  end

  // Find the halves that a read uses, which are those of the pending positions since every macro's oldest issues
  always_comb begin
    half_read = 2'b00;
    for (int j = 0; j < 4; j++) begin
      half_read[g1_position[j][4]] = half_read[g1_position[j][4]] | g1_pending[j];
    end
  end

  // Bound the column write by the oldest unissued position
  assign cw_accept = cw_valid && (!cw_check || ({1'b0, cw_line} < bound_line)) && !half_read[cw_half];

  // Steer each issuing lane to its bank, half and word
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        for (int s = 0; s < 8; s++) begin
          lane_select[b][8*j + s] = issue[j] && (g1_position[j][1:0] == 2'(b)) && ({g1_position[j][4], g1_position[j][3:2]} == 3'(s));
        end
      end
    end
  end

  // Bank pairs
  for (genvar b = 0; b < 4; b++) begin : bank
    scg_bank pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   ({macro_read[4 + b], macro_read[b]}),
      .read_line     ({macro_line[4 + b], macro_line[b]}),
      .write_enable  ({cw_accept && cw_half, cw_accept && !cw_half}),
      .write_line    (cw_line),
      .write_load    (cw_valid),
      .write_data    ({cw_data[32*(12 + b) +: 32], cw_data[32*(8 + b) +: 32], cw_data[32*(4 + b) +: 32], cw_data[32*b +: 32]}),
      .select_enable (g1_pending != 4'b0000),
      .lane_select   (lane_select[b]),
      .lane_word     (lane_word[b])
    );
  end

  // Pipe the lane flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_valid <= '0;
      g3_valid <= '0;
      g4_valid <= '0;
      g5_valid <= '0;
      g6_valid <= '0;
      g2_timed <= '0;
      g3_timed <= '0;
      g4_timed <= '0;
      g5_timed <= '0;
      g6_timed <= '0;
    end else begin
      g2_valid <= issue;
      g3_valid <= g2_valid;
      g4_valid <= g3_valid;
      g5_valid <= g4_valid;
      g6_valid <= g5_valid;
      g2_timed <= {g1_first && (issue != 4'b0000), g1_latency};
      g3_timed <= g2_timed;
      g4_timed <= g3_timed;
      g5_timed <= g4_timed;
      g6_timed <= g5_timed;
    end
  end

  // G2 lane data
  scg_clock_gate g2_gate (
    .clk       (clk),
    .enable    (issue != 4'b0000),
    .scan_en   (scan_en),
    .gated_clk (g2_clock)
  );

  always_ff @(posedge g2_clock) begin
    for (int j = 0; j < 4; j++) begin
      g2_codes[j] <= g1_codes[j];
      g2_slot[j] <= g1_slot[j];
    end
  end

  // G3 lane data
  scg_clock_gate g3_gate (
    .clk       (clk),
    .enable    (g2_valid != 4'b0000),
    .scan_en   (scan_en),
    .gated_clk (g3_clock)
  );

  always_ff @(posedge g3_clock) begin
    for (int j = 0; j < 4; j++) begin
      g3_slot[j] <= g2_slot[j];
    end
  end

  // Select the bank into the value register
  scg_clock_gate g4_gate (
    .clk       (clk),
    .enable    (g3_valid != 4'b0000),
    .scan_en   (scan_en),
    .gated_clk (g4_clock)
  );

  always_ff @(posedge g4_clock) begin
    for (int j = 0; j < 4; j++) begin
      g4_value[j] <= lane_word[0][32*j +: 32] | lane_word[1][32*j +: 32] | lane_word[2][32*j +: 32] | lane_word[3][32*j +: 32];
      g4_slot[j] <= g3_slot[j];
    end
  end

  // G5 lane data
  scg_clock_gate g5_gate (
    .clk       (clk),
    .enable    (g4_valid != 4'b0000),
    .scan_en   (scan_en),
    .gated_clk (g5_clock)
  );

  always_ff @(posedge g5_clock) begin
    for (int j = 0; j < 4; j++) begin
      g5_value[j] <= g4_value[j];
      g5_slot[j] <= g4_slot[j];
    end
  end

  // Hold each lane's value for the write
  scg_clock_gate g6_gate (
    .clk       (clk),
    .enable    (g5_valid != 4'b0000),
    .scan_en   (scan_en),
    .gated_clk (g6_clock)
  );

  always_ff @(posedge g6_clock) begin
    for (int j = 0; j < 4; j++) begin
      g6_value[j] <= g5_value[j];
    end
  end

  // Decode the slots, zero for an idle lane so that the reorder buffer needs no valid gating
  // A lane's slot is not zero only while its G6 flag is set, so with no flag in G5 or G6 the load would write
  // zero over zero, and the gate skips it.
  logic g6_slot_clock;

  scg_clock_gate g6_slot_gate (
    .clk       (clk),
    .enable    (!rst_n || (g5_valid != 4'b0000) || (g6_valid != 4'b0000)),
    .scan_en   (scan_en),
    .gated_clk (g6_slot_clock)
  );

  always_ff @(posedge g6_slot_clock) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        g6_slot[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < ROB_DEPTH; i++) begin
          g6_slot[j][i] <= g5_valid[j] && (g5_slot[j] == 5'(i));
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      g_write_slot[ROB_DEPTH*j +: ROB_DEPTH] = g6_slot[j];
      g_write_data[32*j +: 32] = g6_value[j];
      g_code_slot[5*j +: 5] = g2_slot[j];
      g_code_data[32*j +: 32] = g2_codes[j];
    end
  end

  assign g_write_valid = g6_valid;

  // Hand each lane's codes to the reorder buffer from G2, as soon as its slot is known to be issued
  assign g_code_valid = g2_valid;

  // Count the replays and keep the largest first-try latency
  assign loser_count = g1_first ? g1_losers : 3'd0;
  assign replay_sum = g_replays + 16'(loser_count);

  // Find the saturation from the register bits rather than from the adder's carry
  assign replays_saturate = (&g_replays[15:3]) && ({1'b0, g_replays[2:0]} + {1'b0, loser_count} > 4'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || lat_clear) begin
      g_replays <= '0;
      g_latency_max <= '0;
    end else begin
      g_replays <= replays_saturate ? 16'hFFFF : replay_sum;
      if (g6_timed[4] && (g6_timed[3:0] > g_latency_max)) begin
        g_latency_max <= g6_timed[3:0];
      end
    end
  end

  // Check the replay count
  losers_ahead: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    32'(loser_count) == $countones(first_losers));

  // Check the slot bookkeeping
  last_from_rows: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    g0_last == (g0_rows & ~{1'b0, g0_rows[3:1]}));
  reserve_into_free: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (g1_take && !g0_marker) |-> ((reserve_mask & reserved) == '0));
  free_only_reserved: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (r_free & ~reserved) == '0);
  write_only_reserved: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    ((g6_slot[0] | g6_slot[1] | g6_slot[2] | g6_slot[3]) & ~reserved) == '0);
  clear_flag: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    g1_clear == ((g1_pending & ~issue) == 4'b0000));
  close_not_doubled: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    !(marker_leave && e_close_pending));

endmodule
