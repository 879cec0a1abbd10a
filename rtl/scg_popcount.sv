// Prefix popcount stage P
module scg_popcount (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_end,
  input  logic [8:0]   in_beat,
  input  logic [15:0]  in_bitmap,
  input  logic [4:0]   in_count,
  input  logic [511:0] in_codes,

  output logic         out_valid,
  output logic         out_end,
  output logic [4:0]   out_count,
  output logic [8:0]   out_beat,
  output logic [15:0]  out_selected,
  output logic [63:0]  out_shift,
  output logic [511:0] out_codes
);

  // sum the unselected lanes at and below each lane but the last, whose sum no shift needs
  logic [4:0] level [5][15];

  always_comb begin
    for (int lane = 0; lane < 15; lane++) begin
      level[0][lane] = {4'd0, !in_bitmap[lane]};
    end
    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < 15; lane++) begin
        if (lane >= (1 << step)) begin
          level[step + 1][lane] = level[step][lane] + level[step][lane - (1 << step)];
        end else begin
          level[step + 1][lane] = level[step][lane];
        end
      end
    end
  end

  // shift each survivor down by the unselected lanes below it
  logic [63:0] shift;

  always_comb begin
    shift[3:0] = 4'd0;
    for (int lane = 1; lane < 16; lane++) begin
      shift[4 * lane +: 4] = level[4][lane - 1][3:0];
    end
  end

  // stage P control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_count <= 5'd0;
    end else begin
      out_valid <= in_valid;
      out_end <= in_valid && in_end;
      out_count <= in_valid ? in_count : 5'd0;
    end
  end

  // stage P data
  logic data_clk;

  scg_clock_gate data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_beat <= in_beat;
    out_selected <= in_bitmap;
    out_shift <= shift;
    out_codes <= in_codes;
  end

endmodule
