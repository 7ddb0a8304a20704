// One SRAM behind its clock gate and two registers on the same clock, for the SRAM clock check
module sram_clock_sample (clk,
    enable,
    write_enable,
    data_in,
    data_out);
 input clk;
 input enable;
 input write_enable;
 input data_in;
 output data_out;

 wire sram_clock_root;
 wire sram_clock;
 wire register_clock;
 wire input_q;
 wire middle;
 wire output_q;
 wire [31:0] read_data;

 // SRAM clock gate, sized for the macro's clock pin
 BUFx4_ASAP7_75t_L sram_clock_buffer (.A(clk),
    .Y(sram_clock_root));
 ICGx3_ASAP7_75t_L sram_clock_gate (.CLK(sram_clock_root),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(sram_clock));
 fakeram7_256x32 u_sram (.clk(sram_clock),
    .ce_in(enable),
    .we_in(write_enable),
    .rd_out(read_data));

 // Registers behind one clock buffer
 BUFx4_ASAP7_75t_L register_clock_buffer (.A(clk),
    .Y(register_clock));
 DFFHQNx1_ASAP7_75t_L input_flop (.CLK(register_clock),
    .D(data_in),
    .QN(input_q));
 INVx1_ASAP7_75t_L invert (.A(input_q),
    .Y(middle));
 DFFHQNx1_ASAP7_75t_L output_flop (.CLK(register_clock),
    .D(middle),
    .QN(output_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(output_q),
    .Y(data_out));
endmodule
