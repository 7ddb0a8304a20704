# Split-limit patch: the base's old action and bitmap arrive late, the registers early

create_clock -name core -period $::env(PATCH_CLOCK_PERIOD_PS)
set period $::env(PATCH_CLOCK_PERIOD_PS)

# The registers' outputs reach the patch over wires that its estimate does not see, and spare gates
# are weak, so the mask logic gets under half the period. The old values come from the base's late
# decision, and the outputs drive the base's broadcast trees.
set late_inputs [get_ports {base_action_code* base_new_second_bitmap*}]
set register_inputs [get_ports {lookup_slot_n lookup_hit_mask_n* operand_mask_n*}]
set_input_delay -clock core [expr {0.75 * $period}] $late_inputs
set_input_delay -clock core [expr {0.45 * $period}] $register_inputs
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_L -pin QN $register_inputs
set_driving_cell -lib_cell INVx2_ASAP7_75t_L -pin Y $late_inputs
set_output_delay -clock core [expr {0.1 * $period}] [all_outputs]
set_load 15 [all_outputs]

# Each output takes over a broadcast net that an x2 cell drove in the base; the slew bound keeps the
# x1 spares off it
set_max_transition 80 [all_outputs]
