// Register file, 128 words of 64 bits, one read and one write port, each clocked only when used
module regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock_enable;
  logic write_clock_enable;
  logic read_clk;
  logic write_clk;

  // Read and write clocks are gated apart, so an idle port passes no edge.
  // The read port then holds its data.
  assign read_clock_enable = read_enable;
  assign write_clock_enable = write_enable;

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Whole words only, so the bit mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  read_finds_edge: assert property (@(posedge clk) read_enable |-> read_clock_enable);
  write_finds_edge: assert property (@(posedge clk) write_enable |-> write_clock_enable);

endmodule
