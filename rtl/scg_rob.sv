// Reorder buffer and retire
module scg_rob #(
  parameter int ROB_DEPTH = 28
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             g_write_valid,
  input  logic [4*ROB_DEPTH-1:0] g_write_slot,
  input  logic [127:0]           g_write_data,
  input  logic [3:0]             g_code_valid,
  input  logic [19:0]            g_code_slot,
  input  logic [127:0]           g_code_data,
  output logic [ROB_DEPTH-1:0]   r_free,
  input  logic [7:0]             e_filled,
  input  logic [7:0]             e_open,
  input  logic                   e_beat_done,
  output logic [7:0]             r_retire,
  output logic [511:0]           r_row_data
);

  function automatic logic [ROB_DEPTH-1:0] rotate(input logic [ROB_DEPTH-1:0] value, input int amount);
    for (int i = 0; i < ROB_DEPTH; i++) begin
      rotate[(i + amount) % ROB_DEPTH] = value[i];
    end
  endfunction

  logic [31:0]          entry [ROB_DEPTH];
  logic [31:0]          entry_codes [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] entry_clock;
  logic [ROB_DEPTH-1:0] codes_clock;
  logic [ROB_DEPTH-1:0] written;
  logic [ROB_DEPTH-1:0] base;
  logic [ROB_DEPTH-1:0] free_base;
  logic [ROB_DEPTH-1:0] read_base;

  logic [ROB_DEPTH-1:0] lane_slot [4];
  logic [ROB_DEPTH-1:0] entry_write;
  logic [31:0]          entry_data [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] code_lane [4];
  logic [ROB_DEPTH-1:0] codes_write;
  logic [31:0]          codes_data [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] row_select [8];
  logic [ROB_DEPTH-1:0] free_select [9];
  logic [ROB_DEPTH-1:0] read_select [8];
  logic [ROB_DEPTH-1:0] entry_ready;
  logic [3:0]           row_hit [8];
  logic [7:0]           ready;
  logic [7:0]           done;
  logic [7:0]           filled_next;
  logic [7:0]           beat_rows;
  logic [ROB_DEPTH-1:0] base_next;

  // Split the write lanes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_slot[j] = g_write_slot[ROB_DEPTH*j +: ROB_DEPTH];
    end
  end

  // Select the writing lane of each entry
  always_comb begin
    for (int i = 0; i < ROB_DEPTH; i++) begin
      entry_write[i] = lane_slot[0][i] | lane_slot[1][i] | lane_slot[2][i] | lane_slot[3][i];
      entry_data[i] = '0;
      for (int j = 0; j < 4; j++) begin
        entry_data[i] = entry_data[i] | ({32{lane_slot[j][i]}} & g_write_data[32*j +: 32]);
      end
    end
  end

  // Select the codes lane of each entry; the codes come from G2, at least four cycles ahead of the value
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < ROB_DEPTH; i++) begin
        code_lane[j][i] = g_code_valid[j] && (g_code_slot[5*j +: 5] == 5'(i));
      end
    end
    for (int i = 0; i < ROB_DEPTH; i++) begin
      codes_write[i] = code_lane[0][i] | code_lane[1][i] | code_lane[2][i] | code_lane[3][i];
      codes_data[i] = '0;
      for (int j = 0; j < 4; j++) begin
        codes_data[i] = codes_data[i] | ({32{code_lane[j][i]}} & g_code_data[32*j +: 32]);
      end
    end
  end

  // Entries
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : slot
    scg_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= entry_data[i];
    end

    assign entry[i] = value;

    scg_clock_gate codes_gate (
      .clk       (clk),
      .enable    (codes_write[i]),
      .scan_en   (scan_en),
      .gated_clk (codes_clock[i])
    );

    logic [31:0] codes;

    always_ff @(posedge codes_clock[i]) begin
      codes <= codes_data[i];
    end

    assign entry_codes[i] = codes;
  end

  // Point each beat row at its slot
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_select[r] = rotate(base, r);
      read_select[r] = rotate(read_base, r);
    end
    for (int r = 0; r < 9; r++) begin
      free_select[r] = rotate(free_base, r);
    end
  end

  // Find the rows whose values are in the buffer or on a write lane
  assign entry_ready = written | entry_write;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ready[r] = |(entry_ready & row_select[r]);
    end
  end

  // Read each row's value from its entry or bypass it from its write lane, and its codes from the entry
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 4; j++) begin
        row_hit[r][j] = |(lane_slot[j] & read_select[r]);
      end
      r_row_data[64*r +: 64] = '0;
      for (int i = 0; i < ROB_DEPTH; i++) begin
        r_row_data[64*r + 32 +: 32] = r_row_data[64*r + 32 +: 32] | ({32{read_select[r][i] & written[i]}} & entry[i]);
        r_row_data[64*r +: 32] = r_row_data[64*r +: 32] | ({32{read_select[r][i]}} & entry_codes[i]);
      end
      for (int j = 0; j < 4; j++) begin
        r_row_data[64*r + 32 +: 32] = r_row_data[64*r + 32 +: 32] | ({32{row_hit[r][j]}} & g_write_data[32*j +: 32]);
      end
    end
  end

  // Retire the ready rows in order up to the first gap
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      done[r] = &((e_filled | ready) | ~(8'hFF >> (7 - r)));
    end
    r_retire = done & e_open;
    filled_next = e_filled | r_retire;
  end

  // Free the retired slots
  always_comb begin
    r_free = '0;
    for (int r = 0; r < 8; r++) begin
      r_free = r_free | ({ROB_DEPTH{r_retire[r]}} & free_select[r]);
    end
  end

  // Move the beat base past the rows that the beat can hold
  assign beat_rows = e_filled | e_open;

  always_comb begin
    base_next = free_select[8];
    for (int r = 7; r >= 0; r--) begin
      if (!beat_rows[r]) begin
        base_next = free_select[r];
      end
    end
  end

  // Keep copies of the base for the read selects and for the frees and the next base, so that the retire
  // path through the ready rows carries none of their load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= (written | entry_write) & ~r_free;
    end
  end

  logic base_clock;

  scg_clock_gate base_gate (
    .clk       (clk),
    .enable    (!rst_n || e_beat_done),
    .scan_en   (scan_en),
    .gated_clk (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (!rst_n) begin
      base <= ROB_DEPTH'(1);
      free_base <= ROB_DEPTH'(1);
      read_base <= ROB_DEPTH'(1);
    end else begin
      base <= base_next;
      free_base <= base_next;
      read_base <= base_next;
    end
  end

  // Check the entry bookkeeping
  base_copies: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (free_base == base) && (read_base == base));
  write_once: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (entry_write & written) == '0);
  lanes_apart: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    ((lane_slot[0] & lane_slot[1]) | (lane_slot[0] & lane_slot[2]) | (lane_slot[0] & lane_slot[3]) | (lane_slot[1] & lane_slot[2]) | (lane_slot[1] & lane_slot[3]) | (lane_slot[2] & lane_slot[3])) == '0);
  retire_in_order: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (filled_next & (filled_next + 8'd1)) == 8'h00);
  beat_done_full: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && e_beat_done |-> (filled_next == beat_rows));
  lanes_valid: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    g_write_valid == {|lane_slot[3], |lane_slot[2], |lane_slot[1], |lane_slot[0]});
  code_lanes_apart: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    ((code_lane[0] & code_lane[1]) | (code_lane[0] & code_lane[2]) | (code_lane[0] & code_lane[3]) | (code_lane[1] & code_lane[2]) | (code_lane[1] & code_lane[3]) | (code_lane[2] & code_lane[3])) == '0);
  codes_before_value: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (codes_write & (written | entry_write)) == '0);

endmodule
