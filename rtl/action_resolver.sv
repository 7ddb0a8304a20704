// The action resolver decides one write a cycle from the write's sector mask,
// its old map entry and the two thresholds. Lookup hits use it in lookup
// cycles. A write that got its map entry from a fill or from its predecessor
// waits in the table until it is picked in an update cycle, and it is decided
// two cycles later, after its fields have been read.
module action_resolver
  import resolver_pkg::*;
  import control_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             lookup_slot,

  input  logic             lookup_hit_valid,
  input  logic [5:0]       lookup_hit_entry,
  input  logic [7:0]       lookup_hit_mask,
  input  logic [7:0]       lookup_hit_valid_bitmap,
  input  logic [7:0]       lookup_hit_second_bitmap,
  input  logic [6:0]       lookup_hit_base_length,

  input  logic [DEPTH-1:0] action_wait,
  output logic [DEPTH-1:0] action_read_select,
  input  logic [7:0]       action_read_mask,
  input  logic [7:0]       action_read_valid_bitmap,
  input  logic [7:0]       action_read_second_bitmap,
  input  logic [6:0]       action_read_base_length,

  input  logic [3:0]       overlay_threshold,
  input  logic [6:0]       split_threshold,

  output logic             action_valid,
  output logic [5:0]       action_entry,
  output logic [1:0]       action_code,
  output logic [7:0]       action_new_valid_bitmap,
  output logic [7:0]       action_new_second_bitmap
);

  // A split only for writes of at most four sectors
  localparam logic [3:0] SPLIT_SECTOR_LIMIT = 4'd4;

  logic             reset_q;
  logic [DEPTH-1:0] candidates;
  logic [VECTOR_WIDTH-1:0] lowest;
  logic             pick_valid_q;
  logic [DEPTH-1:0] pick_select_q;
  logic [5:0]       pick_entry_q;
  logic             operand_valid_q;
  logic [DEPTH-1:0] operand_select_q;
  logic [5:0]       operand_entry_q;
  logic [7:0]       operand_mask_q;
  logic [7:0]       operand_valid_bitmap_q;
  logic [7:0]       operand_second_bitmap_q;
  logic [6:0]       operand_base_length_q;
  logic [7:0]       mask;
  logic [7:0]       valid_bitmap;
  logic [7:0]       second_bitmap;
  logic [6:0]       base_length;
  logic [7:0]       overlay_sectors;
  logic [3:0]       overlay_count;
  logic [3:0]       mask_count;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Pick a waiting write
  assign candidates = action_wait & (operand_valid_q ? ~operand_select_q : '1);
  assign lowest = lowest_one(VECTOR_WIDTH'(candidates));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= !lookup_slot && (|candidates);
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_slot) begin
      pick_select_q <= lowest[DEPTH-1:0];
      pick_entry_q <= one_hot_index(lowest);
    end
  end

  // Operand read
  assign action_read_select = pick_select_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= lookup_slot && pick_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_slot && pick_valid_q) begin
      operand_select_q <= pick_select_q;
      operand_entry_q <= pick_entry_q;
      operand_mask_q <= action_read_mask;
      operand_valid_bitmap_q <= action_read_valid_bitmap;
      operand_second_bitmap_q <= action_read_second_bitmap;
      operand_base_length_q <= action_read_base_length;
    end
  end

  // Hit, else the picked write
  assign action_valid = lookup_slot ? lookup_hit_valid : operand_valid_q;
  assign action_entry = lookup_slot ? lookup_hit_entry : operand_entry_q;
  assign mask = lookup_slot ? lookup_hit_mask : operand_mask_q;
  assign valid_bitmap = lookup_slot ? lookup_hit_valid_bitmap : operand_valid_bitmap_q;
  assign second_bitmap = lookup_slot ? lookup_hit_second_bitmap : operand_second_bitmap_q;
  assign base_length = lookup_slot ? lookup_hit_base_length : operand_base_length_q;

  // Decision table
  assign overlay_sectors = mask | second_bitmap;

  always_comb begin
    overlay_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      overlay_count = overlay_count + 4'(overlay_sectors[i]);
    end
  end

  always_comb begin
    mask_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      mask_count = mask_count + 4'(mask[i]);
    end
  end

  always_comb begin
    action_new_valid_bitmap = valid_bitmap | mask;
    if ((valid_bitmap & ~mask) == 8'd0) begin
      action_code = ACTION_RECOMPRESS;
      action_new_second_bitmap = 8'd0;
    end else if (overlay_count <= overlay_threshold) begin
      action_code = ACTION_OVERLAY;
      action_new_second_bitmap = overlay_sectors;
    end else if (base_length > split_threshold && second_bitmap == 8'd0 && mask_count <= SPLIT_SECTOR_LIMIT) begin
      action_code = ACTION_SPLIT;
      action_new_second_bitmap = mask;
    end else begin
      action_code = ACTION_READ_MERGE_RECOMPRESS;
      action_new_second_bitmap = 8'd0;
    end
  end

  assert property (@(posedge clk) disable iff (reset_q) lookup_hit_valid |-> lookup_slot);

endmodule
