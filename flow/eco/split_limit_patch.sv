// Split limit as a patch of the base layout's action resolver
//
// The base netlist decides the old rule 3. Where that gives a split and the write's mask holds five
// sectors or more, the patch turns the action into read-merge-recompress with a new second bitmap of
// zero, which is rule 4. The mask is rebuilt from the two registers that feed the resolver's mux, and
// every register input is the inverted output that the base's scan flops give.
module split_limit_patch
  import resolver_pkg::*;
(
  input  logic       lookup_slot_n,
  input  logic [7:0] lookup_hit_mask_n,
  input  logic [7:0] operand_mask_n,
  input  logic [1:0] base_action_code,
  input  logic [7:0] base_new_second_bitmap,
  output logic [1:0] action_code,
  output logic [7:0] action_new_second_bitmap
);

  logic [7:0] mask;
  logic [3:0] mask_count;
  logic       wide_split;

  assign mask = lookup_slot_n ? ~operand_mask_n : ~lookup_hit_mask_n;

  always_comb begin
    mask_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      mask_count = mask_count + 4'(mask[i]);
    end
  end

  assign wide_split = base_action_code == ACTION_SPLIT && mask_count > 4'd4;
  assign action_code = wide_split ? ACTION_READ_MERGE_RECOMPRESS : base_action_code;
  assign action_new_second_bitmap = wide_split ? 8'd0 : base_new_second_bitmap;

endmodule
