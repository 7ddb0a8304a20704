// Completion port register and the check of the named entry
module completion_handler
  import resolver_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             eng_cpl_valid,
  output logic             eng_cpl_ready,
  input  logic [63:0]      eng_cpl_data,

  input  logic [DEPTH-1:0] completion_wait,
  output logic             completion_valid,
  output logic [5:0]       completion_entry,
  output logic [33:0]      completion_flash_address,
  output logic [6:0]       completion_base_length,
  output logic [6:0]       completion_second_length,

  output logic             error_completion
);

  logic        reset_q;
  logic        accept_q;
  logic        take;
  logic        port_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  completion_t completion;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  port_entry_q;
  logic [33:0] port_flash_address_q;
  logic [6:0]  port_base_length_q;
  logic [6:0]  port_second_length_q;
  logic        port_clk;
  logic [63:0] waiting;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    accept_q <= !reset_q;
  end

  assign eng_cpl_ready = accept_q;
  assign take = eng_cpl_valid && accept_q;
  assign completion = completion_t'(eng_cpl_data);

  // Port register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= take;
    end
  end

  // Loaded in every accepting cycle, so that eng_cpl_valid reaches no clock gate
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry_q <= completion.entry;
    port_flash_address_q <= completion.flash_address;
    port_base_length_q <= completion.base_length;
    port_second_length_q <= completion.second_length;
  end

  // Entry check
  assign waiting = 64'(completion_wait);
  assign completion_valid = port_valid_q && waiting[port_entry_q];
  assign error_completion = port_valid_q && !waiting[port_entry_q];
  assign completion_entry = port_entry_q;
  assign completion_flash_address = port_flash_address_q;
  assign completion_base_length = port_base_length_q;
  assign completion_second_length = port_second_length_q;

endmodule
