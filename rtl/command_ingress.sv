// Command port register and its hand-off, in command order
module command_ingress
  import resolver_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lookup_slot,

  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [127:0] host_cmd_data,

  input  logic         entry_available,
  input  logic [5:0]   insert_entry,
  output logic         insert_valid,
  output logic         insert_trim,
  output logic         insert_invalidate,
  output logic [31:0]  insert_extent,
  output logic [7:0]   insert_mask,
  output logic [15:0]  insert_command_id,

  input  logic         invalidate_slot_free,
  input  logic [1:0]   invalidate_slot,
  output logic         invalidate_accept,

  output logic         packet_valid,
  input  logic         packet_ready,
  output logic [127:0] packet_data,

  output logic         write_accept_valid,
  output logic [5:0]   write_accept_entry,
  output logic [7:0]   write_accept_mask,

  output logic         count_write,
  output logic         count_trim
);

  logic       reset_q;
  logic       ready_q;
  logic       take;
  logic       command_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  command_t   command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] opcode_q;
  logic [15:0] command_id_q;
  logic [7:0] mask_q;
  logic [7:0] register_address_q;
  logic [31:0] value_q;
  logic       command_clk;
  logic       executable;
  logic       invalidate;
  logic       pass;
  logic       next_valid;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Port register without reserved bits
  assign command = command_t'(host_cmd_data);
  assign take = host_cmd_valid && host_cmd_ready;

  // The register loads whenever ready is high, taken or not, so that
  // host_cmd_valid reaches no clock gate. It is empty in every such cycle.
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (host_cmd_ready),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    opcode_q <= command.opcode;
    command_id_q <= command.command_id;
    mask_q <= command.sector_mask;
    register_address_q <= command.register_address;
    value_q <= command.value;
  end

  // Decode
  assign invalidate = opcode_q == OPCODE_INVALIDATE;
  assign executable = ((opcode_q == OPCODE_WRITE || opcode_q == OPCODE_TRIM) && mask_q != 8'd0) || invalidate;
  assign insert_valid = command_valid_q && executable && lookup_slot && entry_available
                     && (invalidate_slot_free || !invalidate);
  assign packet_valid = command_valid_q && !executable;
  assign pass = insert_valid || (packet_valid && packet_ready);

  assign insert_trim = opcode_q == OPCODE_TRIM;
  assign insert_invalidate = invalidate;
  assign insert_extent = value_q;
  assign invalidate_accept = insert_valid && invalidate;

  // An invalidate has no sector mask, so the field carries its answer slot instead.
  assign insert_mask = invalidate ? {6'd0, invalidate_slot} : mask_q;
  assign insert_command_id = command_id_q;
  assign packet_data = {opcode_q, command_id_q, mask_q, 60'd0, register_address_q, value_q};

  // Ready when the register empties
  assign next_valid = take || (command_valid_q && !pass);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      command_valid_q <= next_valid;
      ready_q <= !next_valid;
    end
  end

  // Nothing is taken while the overlap table is full
  assign host_cmd_ready = ready_q && entry_available;

  // Accepted writes and trims; invalidates are counted when they take effect
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_accept_valid <= 1'b0;
      count_trim <= 1'b0;
    end else begin
      write_accept_valid <= insert_valid && !insert_trim && !insert_invalidate;
      count_trim <= insert_valid && insert_trim;
    end
  end

  assign count_write = write_accept_valid;

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      write_accept_entry <= insert_entry;
      write_accept_mask <= mask_q;
    end
  end

endmodule
