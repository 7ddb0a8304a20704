// Sensor clock: clk divided by 16 on its falling edge
module clock_divider (
  input  logic       clk,
  input  logic       reset,
  output logic [3:0] count,
  output logic       divided_clk
);

  // Keep the reset register close by. It is clocked on the rising edge,
  // so the reset has only half a clk period to reach these flops.
  always_ff @(negedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= count + 4'd1;
    end
  end

  // Clock root of sensor_clk
  BUFx4_ASAP7_75t_L u_clock_buffer (
    .A (count[3]),
    .Y (divided_clk)
  );

endmodule
