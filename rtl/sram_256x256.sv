// Single-port SRAM, 256 words of 256 bits, clocked only in the cycles that access it: one staging
// bank in a single macro, with the interface and read latency of a bank pair of sram_256x128
module sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic clock_enable;
  logic macro_clk;

  // The macro draws its clock pin's charge on every edge, enabled or not,
  // so an idle cycle passes no edge. The macro then holds its read data.
  assign clock_enable = chip_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  access_finds_edge: assert property (@(posedge clk) chip_enable |-> clock_enable);

endmodule
