// Egress beat assembly and output queue
module scg_egress #(
  parameter int ROB_DEPTH = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   r_retire,
  input  logic [511:0] r_row_data,
  output logic [7:0]   e_filled,
  output logic [7:0]   e_open,
  output logic         e_beat_done,
  input  logic         g_marker_done,
  input  logic [5:0]   g_close_count,
  output logic         e_close_pending,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         e_beat_moved,
  output logic [3:0]   e_rows_moved,
  output logic         e_tile_moved
);

  // Output beat, which drives the ports
  logic [63:0]  out_row [8];
  logic [7:0]   out_clock;
  logic         out_valid;
  logic [7:0]   out_keep;
  logic         out_last;
  logic [3:0]   out_rows;

  // Spare beat behind it
  logic [63:0]  spare_row [8];
  logic [7:0]   spare_clock;
  logic         spare_valid;
  logic [7:0]   spare_keep;
  logic         spare_last;
  logic [3:0]   spare_rows;

  // Beat assembly and tile close
  logic [7:0]   filled;
  logic         close_pending;
  logic [5:0]   close_count;
  logic [5:0]   beat_start;
  logic [7:0]   allowed;
  logic [3:0]   allowed_rows;
  logic         close_short;

  logic         space;
  logic         moved;
  logic [5:0]   limit;
  logic         beat_full;
  logic         close_now;
  logic [7:0]   out_write;
  logic [7:0]   spare_write;

  // Find room for the beat being assembled
  assign space = !(out_valid && spare_valid);
  assign moved = out_valid && m_axis_tready;

  // Limit the rows to those before the tile close
  function automatic logic [7:0] open_rows(input logic pending, input logic [5:0] rows_left);
    for (int r = 0; r < 8; r++) begin
      open_rows[r] = !pending || (rows_left > 6'(r));
    end
  endfunction

  function automatic logic [3:0] beat_rows(input logic pending, input logic [5:0] rows_left);
    beat_rows = (!pending || rows_left >= 6'd8) ? 4'd8 : rows_left[3:0];
  endfunction

  assign limit = close_count - beat_start;

  // Decode the limit of the next cycle for each way the beat can end, so that the open rows, the beat's row
  // count and the short-beat flag come from registers
  logic       pending_after;
  logic [5:0] count_after;
  logic [5:0] limit_closed;
  logic [5:0] limit_full;
  logic [5:0] limit_kept;

  assign pending_after = close_pending || g_marker_done;
  assign count_after = g_marker_done ? g_close_count : close_count;
  assign limit_closed = count_after - close_count;
  assign limit_full = count_after - beat_start - 6'd8;
  assign limit_kept = count_after - beat_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed <= 8'hFF;
      allowed_rows <= 4'd8;
      close_short <= 1'b0;
    end else if (close_now) begin
      allowed <= open_rows(g_marker_done, limit_closed);
      allowed_rows <= beat_rows(g_marker_done, limit_closed);
      close_short <= g_marker_done && (limit_closed < 6'd8);
    end else if (beat_full) begin
      allowed <= open_rows(pending_after, limit_full);
      allowed_rows <= beat_rows(pending_after, limit_full);
      close_short <= pending_after && (limit_full < 6'd8);
    end else begin
      allowed <= open_rows(pending_after, limit_kept);
      allowed_rows <= beat_rows(pending_after, limit_kept);
      close_short <= pending_after && (limit_kept < 6'd8);
    end
  end

  assign e_open = space ? (~filled & allowed) : 8'h00;
  assign e_filled = filled;
  assign e_close_pending = close_pending;

  // Complete a full beat, or close the tile once every open row is filled
  assign beat_full = r_retire[7];
  assign close_now = close_short && space && ((e_open & ~r_retire) == 8'h00);
  assign e_beat_done = beat_full || close_now;

  // Update the beat flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_keep <= '0;
      out_last <= 1'b0;
      out_rows <= '0;
      spare_valid <= 1'b0;
      spare_keep <= '0;
      spare_last <= 1'b0;
      spare_rows <= '0;
    end else if (!out_valid || moved) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_keep <= spare_keep;
        out_last <= spare_last;
        out_rows <= spare_rows;
      end else begin
        out_valid <= e_beat_done;
        out_keep <= e_beat_done ? allowed : 8'h00;
        out_last <= close_now;
        out_rows <= allowed_rows;
      end
      spare_valid <= 1'b0;
    end else if (e_beat_done) begin
      spare_valid <= 1'b1;
      spare_keep <= allowed;
      spare_last <= close_now;
      spare_rows <= allowed_rows;
    end
  end

  // Track the assembly and the tile close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      close_pending <= 1'b0;
      close_count <= '0;
      beat_start <= '0;
    end else begin
      if (e_beat_done) begin
        filled <= '0;
        beat_start <= close_now ? close_count : beat_start + 6'd8;
      end else begin
        filled <= filled | r_retire;
      end
      if (close_now) begin
        close_pending <= 1'b0;
      end
      if (g_marker_done) begin
        close_pending <= 1'b1;
        close_count <= g_close_count;
      end
    end
  end

  // Write the retiring rows, and move the spare rows forward with the output beat
  // A row that retires while the output beat moves goes straight into the output beat. The output rows are
  // also written in reset, when no row retires and no spare row is held, which clears them, so that a row
  // outside tkeep always reads 0 without a mask after the register.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      out_write[r] = !rst_n || moved || (!out_valid && r_retire[r]);
      spare_write[r] = out_valid && r_retire[r];
    end
  end

  // Keep the spare rows that the beat holds, zero for the others
  logic [7:0] spare_held;

  assign spare_held = spare_valid ? spare_keep : filled;

  for (genvar r = 0; r < 8; r++) begin : row
    scg_clock_gate out_gate (
      .clk       (clk),
      .enable    (out_write[r]),
      .scan_en   (scan_en),
      .gated_clk (out_clock[r])
    );

    scg_clock_gate spare_gate (
      .clk       (clk),
      .enable    (spare_write[r]),
      .scan_en   (scan_en),
      .gated_clk (spare_clock[r])
    );

    logic [63:0] out_value;
    logic [63:0] spare_value;

    always_ff @(posedge out_clock[r]) begin
      out_value <= r_retire[r] ? r_row_data[64*r +: 64] : {64{spare_held[r]}} & spare_row[r];
    end

    always_ff @(posedge spare_clock[r]) begin
      spare_value <= r_row_data[64*r +: 64];
    end

    assign out_row[r] = out_value;
    assign spare_row[r] = spare_value;

    // Check that a row outside tkeep reads 0
    row_within_keep: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && (out_valid && !out_keep[r]) |-> (out_value == '0));
  end

  // Drive the ports from the output beat
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      m_axis_tkeep[8*r +: 8] = {8{out_keep[r]}};
      m_axis_tdata[64*r +: 64] = out_row[r];
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast = out_last;
  assign e_beat_moved = moved;
  assign e_tile_moved = moved && out_last;
  assign e_rows_moved = out_rows;

  // Check the close bookkeeping
  close_not_doubled: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    !(g_marker_done && close_pending));
  close_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && close_pending |-> (32'(limit) <= ROB_DEPTH + 7));
  limit_decoded: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (allowed == open_rows(close_pending, limit)) && (allowed_rows == beat_rows(close_pending, limit))
    && (close_short == (close_pending && (limit < 6'd8))));

endmodule
