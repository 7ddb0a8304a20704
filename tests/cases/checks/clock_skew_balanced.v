// Two port registers whose clocks arrive together, for the clock skew check
module skew_sample (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire input_q;
 wire middle;
 wire output_q;
 wire input_clk;
 wire output_clk;

 // Each register behind one clock buffer
 BUFx2_ASAP7_75t_L clock_buffer_input (.A(clk),
    .Y(input_clk));
 BUFx2_ASAP7_75t_L clock_buffer_output (.A(clk),
    .Y(output_clk));

 DFFHQNx1_ASAP7_75t_L input_flop (.CLK(input_clk),
    .D(data_in),
    .QN(input_q));
 INVx1_ASAP7_75t_L invert (.A(input_q),
    .Y(middle));
 DFFHQNx1_ASAP7_75t_L output_flop (.CLK(output_clk),
    .D(middle),
    .QN(output_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(output_q),
    .Y(data_out));
endmodule
