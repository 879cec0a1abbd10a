// Valid flag reset proof of the popcount
module scg_valid_reset_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid_next,
  input  logic         row_end,
  input  logic [8:0]   row_beat,
  input  logic [15:0]  row_bitmap,
  input  logic [4:0]   row_count,
  input  logic [511:0] beat_data
);

  // main reset
  logic main_rst_n;

  scg_reset_sync main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (main_rst_n)
  );

  // The ingress drives in_valid from row_valid, a flag that its main reset clears. Its next value is left free.
  logic row_valid;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_valid_next;
    end
  end

  // unchanged and changed copies of the popcount and butterfly
  logic [1:0]   popcount_valid;
  logic [1:0]   popcount_end;
  logic [4:0]   popcount_count [2];
  logic [8:0]   popcount_beat [2];
  logic [15:0]  popcount_selected [2];
  logic [63:0]  popcount_shift [2];
  logic [511:0] popcount_codes [2];
  logic [1:0]   compact_valid;
  logic [1:0]   compact_end;
  logic [4:0]   compact_count [2];
  logic [8:0]   compact_beat [2];
  logic [63:0]  compact_lane [2];
  logic [511:0] compact_codes [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    if (copy == 1) begin : g_popcount
      scg_popcount_mutant popcount (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (1'b0),
        .in_valid     (row_valid),
        .in_end       (row_end),
        .in_beat      (row_beat),
        .in_bitmap    (row_bitmap),
        .in_count     (row_count),
        .in_codes     (beat_data),
        .out_valid    (popcount_valid[copy]),
        .out_end      (popcount_end[copy]),
        .out_count    (popcount_count[copy]),
        .out_beat     (popcount_beat[copy]),
        .out_selected (popcount_selected[copy]),
        .out_shift    (popcount_shift[copy]),
        .out_codes    (popcount_codes[copy])
      );
    end else begin : g_popcount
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
        .out_valid    (popcount_valid[copy]),
        .out_end      (popcount_end[copy]),
        .out_count    (popcount_count[copy]),
        .out_beat     (popcount_beat[copy]),
        .out_selected (popcount_selected[copy]),
        .out_shift    (popcount_shift[copy]),
        .out_codes    (popcount_codes[copy])
      );
    end

    scg_butterfly butterfly (
      .clk         (clk),
      .rst_n       (main_rst_n),
      .scan_en     (1'b0),
      .in_valid    (popcount_valid[copy]),
      .in_end      (popcount_end[copy]),
      .in_count    (popcount_count[copy]),
      .in_beat     (popcount_beat[copy]),
      .in_selected (popcount_selected[copy]),
      .in_shift    (popcount_shift[copy]),
      .in_codes    (popcount_codes[copy]),
      .out_valid   (compact_valid[copy]),
      .out_end     (compact_end[copy]),
      .out_count   (compact_count[copy]),
      .out_beat    (compact_beat[copy]),
      .out_lane    (compact_lane[copy]),
      .out_codes   (compact_codes[copy])
    );
  end

  // compare every output of the butterfly in every cycle
  logic outputs_differ;

  assign outputs_differ = compact_valid[0] != compact_valid[1] || compact_end[0] != compact_end[1]
                          || compact_count[0] != compact_count[1] || compact_beat[0] != compact_beat[1]
                          || compact_lane[0] != compact_lane[1] || compact_codes[0] != compact_codes[1];

  proof_check check (
    .bad (outputs_differ)
  );

endmodule
