// Withdrawn memory macro in a netlist
module withdrawn_macro (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;

  fakeram7_256x256 u_bank0_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
