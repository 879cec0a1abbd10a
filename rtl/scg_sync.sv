// Bit synchronizer
module scg_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  // two flops, no reset
  always_ff @(posedge clk) begin
    stage <= data_in;
    data_out <= stage;
  end

endmodule
