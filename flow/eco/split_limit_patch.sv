// Split limit as a patch of the base layout's action resolver
//
// The base netlist decides the old rule 3. Where that gives a split and the write's mask holds five
// sectors or more, the patch turns the action into read-merge-recompress with a new second bitmap of
// zero, which is rule 4. The mask is rebuilt from the two registers that feed the resolver's mux, and
// every register input is the inverted output that the base's scan flops give. The equivalence
// check proves the patched netlist against the new RTL.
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

  // Kept, so that each output is one gate after the late old values
  (* keep *) logic wide;

  assign mask = lookup_slot_n ? ~operand_mask_n : ~lookup_hit_mask_n;

  always_comb begin
    mask_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      mask_count = mask_count + 4'(mask[i]);
    end
  end
  assign wide = mask_count > 4'd4;

  // A split (2'b10) of a wide write becomes read-merge-recompress (2'b01). The base gives a second
  // bitmap of zero for every action with bit 1 low, so bit 0 alone tells a split from an overlay
  // where the bitmap matters.
  assign action_code[1] = base_action_code[1] && (base_action_code[0] || !wide);
  assign action_code[0] = base_action_code[0] || (base_action_code[1] && wide);
  assign action_new_second_bitmap = base_new_second_bitmap & {8{base_action_code[0] || !wide}};

endmodule
