// Three stitched scan chains of kit cells, for the scan shift check
module scan_sample (clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire enable;
 wire scan_net_0;
 wire q0;
 wire q1;
 wire q3;
 wire q3_inverted;
 wire q4;
 wire q4_delayed;
 wire q5;
 wire q6;
 wire d1;

 // Chain 0: input buffer and three flops
 BUFx2_ASAP7_75t_L input_buffer_0 (.A(scan_in[0]),
    .Y(scan_net_0));
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk),
    .QN(q0),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_net_0));
 AND2x2_ASAP7_75t_L logic_0 (.A(q0),
    .B(data_in[1]),
    .Y(d1));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk),
    .QN(scan_out[0]),
    .D(q1),
    .SE(scan_en),
    .SI(q1));

 // Chain 1: behind a clock gate, through an inverter and a hold buffer
 ICGx1_ASAP7_75t_L clock_gate_0 (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 TIELOx1_ASAP7_75t_L tie_0 (.L(enable));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(gated_clk),
    .QN(q3),
    .D(q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L chain_inverter_0 (.A(q3),
    .Y(q3_inverted));
 SDFHx1_ASAP7_75t_L flop_4 (.CLK(gated_clk),
    .QN(q4),
    .D(q3),
    .SE(scan_en),
    .SI(q3_inverted));
 HB1xp67_ASAP7_75t_L hold_buffer_0 (.A(q4),
    .Y(q4_delayed));
 SDFHx2_ASAP7_75t_L flop_5 (.CLK(gated_clk),
    .QN(q5),
    .D(q4),
    .SE(scan_en),
    .SI(q4_delayed));
 BUFx2_ASAP7_75t_L output_buffer_1 (.A(q5),
    .Y(scan_out[1]));

 // Chain 2: two flops of the other threshold flavours
 SDFHx1_ASAP7_75t_SL flop_6 (.CLK(clk),
    .QN(q6),
    .D(q5),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R flop_7 (.CLK(clk),
    .QN(data_out),
    .D(q6),
    .SE(scan_en),
    .SI(q6));
 assign scan_out[2] = data_out;
endmodule
