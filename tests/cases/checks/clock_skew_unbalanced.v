// Two port registers whose clocks arrive far apart, for the clock skew check
module skew_sample (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire input_q;
 wire middle;
 wire output_q;
 wire [7:0] late_clk;

 // Input register on the clock root
 DFFHQNx1_ASAP7_75t_L input_flop (.CLK(clk),
    .D(data_in),
    .QN(input_q));
 INVx1_ASAP7_75t_L invert (.A(input_q),
    .Y(middle));

 // Output register behind eight clock buffers
 BUFx2_ASAP7_75t_L clock_buffer_0 (.A(clk),
    .Y(late_clk[0]));
 BUFx2_ASAP7_75t_L clock_buffer_1 (.A(late_clk[0]),
    .Y(late_clk[1]));
 BUFx2_ASAP7_75t_L clock_buffer_2 (.A(late_clk[1]),
    .Y(late_clk[2]));
 BUFx2_ASAP7_75t_L clock_buffer_3 (.A(late_clk[2]),
    .Y(late_clk[3]));
 BUFx2_ASAP7_75t_L clock_buffer_4 (.A(late_clk[3]),
    .Y(late_clk[4]));
 BUFx2_ASAP7_75t_L clock_buffer_5 (.A(late_clk[4]),
    .Y(late_clk[5]));
 BUFx2_ASAP7_75t_L clock_buffer_6 (.A(late_clk[5]),
    .Y(late_clk[6]));
 BUFx2_ASAP7_75t_L clock_buffer_7 (.A(late_clk[6]),
    .Y(late_clk[7]));
 DFFHQNx1_ASAP7_75t_L output_flop (.CLK(late_clk[7]),
    .D(middle),
    .QN(output_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(output_q),
    .Y(data_out));
endmodule
