# Where the split-limit patch meets the base layout

# Inputs: patch port bit, then the register whose inverted output carries it
set patch_registers [list lookup_slot_n u_lookup_pipeline.lookup_slot_q]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend patch_registers "lookup_hit_mask_n\[$bit\]" "u_lookup_pipeline.stage_mask_q\[$bit\]"
    lappend patch_registers "operand_mask_n\[$bit\]" "u_action_resolver.operand_mask_q\[$bit\]"
}

# Outputs: patch port bit, the port that takes the base's old value, and the registers whose D pins
# the old value reaches (a regular expression on plain cell names)
set patch_cuts {}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend patch_cuts "action_code\[$bit\]" "base_action_code\[$bit\]" \
        "^u_overlap_table\\.g_entry\\\[\\d+\\\]\\.action_q\\\[$bit\\\]\\\$"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend patch_cuts "action_new_second_bitmap\[$bit\]" "base_new_second_bitmap\[$bit\]" \
        "^u_overlap_table\\.g_entry\\\[\\d+\\\]\\.new_second_q\\\[$bit\\\]\\\$"
}
