// An age matrix over the overlap entries keeps, for every write that is not
// issued yet, the older writes that are not issued either. The write offered
// to write_ingress stays offered while it is the oldest resolved write and
// gets no grant. Otherwise the oldest resolved write apart from it is
// registered with its older set and descriptor, so that a write can be issued
// in every cycle.
module issue_stage
  import resolver_pkg::*;
  import control_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             insert_valid,
  input  logic             insert_trim,
  input  logic             insert_invalidate,
  input  logic [5:0]       insert_entry,

  input  logic [DEPTH-1:0] issue_wait,
  output logic [DEPTH-1:0] issue_read_select,
  input  logic [1:0]       issue_read_action,
  input  logic [15:0]      issue_read_command_id,
  input  logic [7:0]       issue_read_mask,
  input  logic [31:0]      issue_read_extent,
  input  map_entry_t       issue_read_map_entry,
  output logic             issue_valid,
  output logic [5:0]       issue_entry,

  output logic             pass_request_valid,
  output logic [5:0]       pass_request_entry,
  output logic [DEPTH-1:0] pass_request_older,
  input  logic             pass_grant,

  output logic             descriptor_push_valid,
  output logic [127:0]     descriptor_push_data
);

  logic             reset_q;
  logic [DEPTH-1:0] pending_q;
  logic [DEPTH-1:0] older_q [DEPTH];
  logic [DEPTH-1:0] insert_select;
  logic [DEPTH-1:0] issue_select;
  logic [DEPTH-1:0] others_wait;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] oldest_older;
  logic             issue_now;
  logic             offer_oldest;
  logic             hold;
  logic             request_clk;
  logic             request_valid_q;
  logic [DEPTH-1:0] request_select_q;
  logic [5:0]       request_entry_q;
  logic [DEPTH-1:0] request_older_q;
  logic [1:0]       request_action_q;
  logic [15:0]      request_command_id_q;
  logic [7:0]       request_mask_q;
  logic [31:0]      request_extent_q;
  map_entry_t       request_map_entry_q;
  descriptor_t      descriptor;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign issue_now = request_valid_q && pass_grant;
  assign issue_select = issue_now ? request_select_q : '0;
  assign insert_select = (insert_valid && !insert_trim && !insert_invalidate) ? DEPTH'(index_one_hot(insert_entry)) : '0;

  // Writes not issued yet
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~issue_select) | insert_select;
    end
  end

  // Age matrix rows
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    always_ff @(posedge clk) begin
      if (insert_select[i]) begin
        older_q[i] <= pending_q & ~issue_select;
      end else begin
        older_q[i] <= older_q[i] & ~issue_select;
      end
    end

    assign oldest[i] = others_wait[i] && !(|(older_q[i] & others_wait));
  end

  // Oldest resolved write
  assign others_wait = request_valid_q ? issue_wait & ~request_select_q : issue_wait;
  assign issue_read_select = oldest;

  always_comb begin
    oldest_older = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_older = oldest_older | ({DEPTH{oldest[i]}} & older_q[i]);
    end
  end

  // Offer
  assign offer_oldest = !(|(request_older_q & issue_wait));
  assign hold = request_valid_q && !pass_grant && offer_oldest;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= hold || (|oldest);
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_select_q <= oldest;
    request_entry_q <= one_hot_index(VECTOR_WIDTH'(oldest));
    request_older_q <= oldest_older & ~issue_select;
    request_action_q <= issue_read_action;
    request_command_id_q <= issue_read_command_id;
    request_mask_q <= issue_read_mask;
    request_extent_q <= issue_read_extent;
    request_map_entry_q <= issue_read_map_entry;
  end

  assign pass_request_valid = request_valid_q;
  assign pass_request_entry = request_entry_q;
  assign pass_request_older = request_older_q;

  // Issue
  always_comb begin
    descriptor.action = request_action_q;
    descriptor.entry = request_entry_q;
    descriptor.command_id = request_command_id_q;
    descriptor.sector_mask = request_mask_q;
    descriptor.extent = request_extent_q;
    descriptor.old_entry = request_map_entry_q;
  end

  assign issue_valid = issue_now;
  assign issue_entry = request_entry_q;
  assign descriptor_push_valid = issue_now;
  assign descriptor_push_data = descriptor;

  assert property (@(posedge clk) disable iff (reset_q) $onehot0(oldest));
  assert property (@(posedge clk) disable iff (reset_q) request_valid_q |-> !(|(request_older_q & ~pending_q)));

endmodule
