// Gather bank: macro pair and word select
module scg_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   read_enable,
  input  logic [15:0]  read_line,
  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_line,
  input  logic         write_load,
  input  logic [127:0] write_data,
  input  logic         select_enable,
  input  logic [31:0]  lane_select,
  output logic [127:0] lane_word
);

  logic [1:0]   chip_enable;
  logic [1:0]   macro_write;
  logic [127:0] write_register;
  logic         write_clock;
  logic [31:0]  select_issued;
  logic [31:0]  select_read;
  logic [127:0] read_data [2];

  // Load the macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= '0;
      macro_write <= '0;
    end else begin
      chip_enable <= read_enable | write_enable;
      macro_write <= write_enable & ~read_enable;
    end
  end

  // Hold the column data for the write
  // Load it on every waiting request rather than on the accept: the macro samples the value of the accepting edge.
  scg_clock_gate write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_register <= write_data;
  end

  // Align the lane selects with the read data
  // Each stage loads in reset and whenever its old or new value may have a bit set. Loading zero over zero
  // changes nothing, so every stage holds what an ungated register would hold. The first stage's gate takes
  // the gather's registered flag of positions waiting in G1 rather than the lane selects themselves, which
  // come late in the cycle.
  logic select_issue_clock;
  logic select_read_clock;

  scg_clock_gate select_issue_gate (
    .clk       (clk),
    .enable    (!rst_n | select_enable | (select_issued != '0)),
    .scan_en   (scan_en),
    .gated_clk (select_issue_clock)
  );

  always_ff @(posedge select_issue_clock) begin
    select_issued <= lane_select;
  end

  scg_clock_gate select_read_gate (
    .clk       (clk),
    .enable    (!rst_n | (select_issued != '0) | (select_read != '0)),
    .scan_en   (scan_en),
    .gated_clk (select_read_clock)
  );

  always_ff @(posedge select_read_clock) begin
    select_read <= select_issued;
  end

  // Macro pair
  for (genvar h = 0; h < 2; h++) begin : half
    logic       address_clock;
    logic [7:0] address;

    // Load the address only with an access, so that it stands still while the macro is idle
    scg_clock_gate address_gate (
      .clk       (clk),
      .enable    (read_enable[h] | write_enable[h]),
      .scan_en   (scan_en),
      .gated_clk (address_clock)
    );

    always_ff @(posedge address_clock) begin
      address <= read_enable[h] ? read_line[8*h +: 8] : write_line;
    end

    scg_sram macro (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable[h]),
      .write_enable (macro_write[h]),
      .address      (address),
      .write_data   (write_register),
      .read_data    (read_data[h])
    );
  end

  // Select each lane's word straight from the macro outputs
  always_comb begin
    lane_word = '0;
    for (int j = 0; j < 4; j++) begin
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 4; w++) begin
          lane_word[32*j +: 32] = lane_word[32*j +: 32] | ({32{select_read[8*j + 4*h + w]}} & read_data[h][32*w +: 32]);
        end
      end
    end
  end

endmodule
