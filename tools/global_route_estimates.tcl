# laypnr estimates from the global route, read before the global route stage

# Without the extraction rules, laypnr prices the routed clock trunks by layer alone. On release
# 1.5's tree that put the gated clocks 19 ps late on average, 8 ps apart from one gate to the next,
# against the extracted layout, and hold repair at this stage padded paths that met hold once
# routed. With the rules, its estimate of every register's clock is within 3 ps of extraction.
set_extraction_rules_file $::env(RCX_RULES)
