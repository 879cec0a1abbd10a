// Compaction butterfly stages B1 and B2
module scg_butterfly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_end,
  input  logic [4:0]   in_count,
  input  logic [8:0]   in_beat,
  input  logic [15:0]  in_selected,
  input  logic [63:0]  in_shift,
  input  logic [511:0] in_codes,

  output logic         out_valid,
  output logic         out_end,
  output logic [4:0]   out_count,
  output logic [8:0]   out_beat,
  output logic [63:0]  out_lane,
  output logic [511:0] out_codes
);

  // move by 1 then by 2 lanes
  logic [15:0] first_valid [3];
  logic [3:0]  first_shift [3][16];
  logic [3:0]  first_lane [3][16];
  logic [31:0] first_code [3][16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      first_valid[0][lane] = in_selected[lane];
      first_shift[0][lane] = in_shift[4 * lane +: 4];
      first_lane[0][lane] = 4'(lane);
      first_code[0][lane] = in_codes[32 * lane +: 32];
    end
    for (int step = 0; step < 2; step++) begin
      for (int lane = 0; lane < 16; lane++) begin
        int   source;
        logic arrives;

        source = lane + (1 << step);
        arrives = 1'b0;
        if (source < 16) begin
          arrives = first_valid[step][source] && first_shift[step][source][step];
        end
        if (arrives) begin
          first_valid[step + 1][lane] = 1'b1;
          first_shift[step + 1][lane] = first_shift[step][source];
          first_lane[step + 1][lane] = first_lane[step][source];
          first_code[step + 1][lane] = first_code[step][source];
        end else begin
          first_valid[step + 1][lane] = first_valid[step][lane] && !first_shift[step][lane][step];
          first_shift[step + 1][lane] = first_shift[step][lane];
          first_lane[step + 1][lane] = first_lane[step][lane];
          first_code[step + 1][lane] = first_code[step][lane];
        end
      end
    end
  end

  // stage B1 registers
  logic         middle_valid;
  logic         middle_end;
  logic [4:0]   middle_count;
  logic [8:0]   middle_beat;
  logic [15:0]  middle_selected;
  logic [31:0]  middle_shift;
  logic [63:0]  middle_lane;
  logic [511:0] middle_codes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_end <= 1'b0;
      middle_count <= 5'd0;
    end else begin
      middle_valid <= in_valid;
      middle_end <= in_valid && in_end;
      middle_count <= in_valid ? in_count : 5'd0;
    end
  end

  logic middle_clk;

  scg_clock_gate middle_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_beat <= in_beat;
    for (int lane = 0; lane < 16; lane++) begin
      middle_selected[lane] <= first_valid[2][lane];
      middle_shift[2 * lane +: 2] <= first_shift[2][lane][3:2];
      middle_lane[4 * lane +: 4] <= first_lane[2][lane];
      middle_codes[32 * lane +: 32] <= first_code[2][lane];
    end
  end

  // move by 4 then by 8 lanes
  logic [15:0] second_valid [3];
  logic [1:0]  second_shift [3][16];
  logic [3:0]  second_lane [3][16];
  logic [31:0] second_code [3][16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      second_valid[0][lane] = middle_selected[lane];
      second_shift[0][lane] = middle_shift[2 * lane +: 2];
      second_lane[0][lane] = middle_lane[4 * lane +: 4];
      second_code[0][lane] = middle_codes[32 * lane +: 32];
    end
    for (int step = 0; step < 2; step++) begin
      for (int lane = 0; lane < 16; lane++) begin
        int   source;
        logic arrives;

        source = lane + (4 << step);
        arrives = 1'b0;
        if (source < 16) begin
          arrives = second_valid[step][source] && second_shift[step][source][step];
        end
        if (arrives) begin
          second_valid[step + 1][lane] = 1'b1;
          second_shift[step + 1][lane] = second_shift[step][source];
          second_lane[step + 1][lane] = second_lane[step][source];
          second_code[step + 1][lane] = second_code[step][source];
        end else begin
          second_valid[step + 1][lane] = second_valid[step][lane] && !second_shift[step][lane][step];
          second_shift[step + 1][lane] = second_shift[step][lane];
          second_lane[step + 1][lane] = second_lane[step][lane];
          second_code[step + 1][lane] = second_code[step][lane];
        end
      end
    end
  end

  // stage B2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_count <= 5'd0;
    end else begin
      out_valid <= middle_valid;
      out_end <= middle_valid && middle_end;
      out_count <= middle_valid ? middle_count : 5'd0;
    end
  end

  logic out_clk;

  scg_clock_gate out_gate (
    .clk       (clk),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= middle_beat;
    for (int lane = 0; lane < 16; lane++) begin
      out_lane[4 * lane +: 4] <= second_lane[2][lane];
      out_codes[32 * lane +: 32] <= second_code[2][lane];
    end
  end

endmodule
