# Trial global route of the placed design, clock ideal, for congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(GROUTE_REPORT)

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap} -digits 1

write_guides $::env(GROUTE_GUIDES)
write_db $::env(RESULTS_DIR)/5_1_grt_trial.odb
write_def $::env(GROUTE_DEF)
