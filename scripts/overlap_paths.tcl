# Placed setup paths of the overlap table's match and insert, from the command port register

proc fail {text} {
    puts "OVERLAP PATHS FAIL: $text"
    exit 1
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set starts [get_cells -quiet {u_command_ingress.opcode_q* u_command_ingress.value_q* u_command_ingress.mask_q* u_command_ingress.command_valid_q*}]
if {[llength $starts] == 0} {
    fail "no command port register in the placed netlist"
}

# Worst path into each group of ends, at the slow corner
foreach {group pattern} {
    "overlap entries" u_overlap_table.*
    "lookup stage" u_lookup_pipeline.*
    "issue stage" u_issue_stage.*
    "map cache banks" u_map_cache.*
} {
    set ends [get_cells -quiet $pattern]
    if {[llength $ends] == 0} {
        fail "no cells match $pattern"
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "OVERLAP PATH %-16s none" $group]
        continue
    }
    set path [lindex $paths 0]
    puts [format "OVERLAP PATH %-16s slack %8.1f ps  to %s" $group \
        [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
    report_checks -from $starts -to $ends -path_delay max -corner slow -format full -digits 1 -fields {fanout cap}
}
puts "OVERLAP PATHS: done"
