# Metal-only ECO: the synthesized patch mapped onto free spare cells of the routed base layout
#
# No cell is added, removed, moved or resized. The patch's gates take the nearest free spare of their
# function, the spares' tie connections go, and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_POINTS)

proc plain {name} {
    string map {\\ ""} $name
}

proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Patch netlist: one module of library cells, pins by name
set file [open $::env(ECO_PATCH_NETLIST)]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text "" text
set text [string map {"\n" " "} $text]
set patch_cells {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(\w+)\s+(\\?\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module input output wire assign}} continue
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin [plain $net]
    }
    dict set patch_cells [plain $name] [dict create master $master pins $pins]
}
if {[regexp {\yassign\y} $text]} {
    error "eco: the patch netlist has assign statements; synthesize it with port buffers or none"
}
puts "eco: [dict size $patch_cells] patch cells"

# Base nets for the patch's inputs: registers' inverted outputs
set port_nets {}
foreach {port register} $patch_registers {
    set found {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string first $register $name] == 0 && [regexp {^\$_} [string range $name [string length $register] end]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: register $register matches [llength $found] cells"
    }
    set qn [[lindex $found 0] findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
        error "eco: register $register has no QN net"
    }
    dict set port_nets $port [$qn getNet]
}

# Cut points: for each group of registers, the net nearest its root that every register's D pin
# reaches through buffers and inverter pairs in true polarity
proc chain_to_root {net} {
    set chain [list [list $net 0]]
    set parity 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
        } elseif {[regexp {^INV} $master]} {
            set parity [expr {1 - $parity}]
        } else {
            break
        }
        set net [[$inst findITerm A] getNet]
        lappend chain [list $net $parity]
    }
    return $chain
}

proc cone_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend loads {*}[cone_loads [$out getNet]]
            }
        } else {
            lappend loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

set cuts {}
foreach {port base_port pattern} $patch_cuts {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "eco: no register matches $pattern"
    }
    set common ""
    foreach inst $registers {
        set even [lmap step [chain_to_root [[$inst findITerm D] getNet]] {
            if {[lindex $step 1]} continue
            lindex $step 0
        }]
        if {$common eq ""} {
            set common $even
        } else {
            set common [lmap net $common { if {$net in $even} { set net } else continue }]
        }
    }
    if {[llength $common] == 0} {
        error "eco: the registers of $pattern share no net in true polarity"
    }
    set cut [lindex $common end]
    set expected [lsort [lmap inst $registers { string cat [plain [$inst getName]] /D }]]
    set loads [lsort [cone_loads $cut]]
    if {$loads ne $expected} {
        error "eco: net [$cut getName] for $pattern also reaches\
            [llength [lmap load $loads { if {$load in $expected} continue; set load }]] other pins"
    }
    puts "eco: $port cuts net [$cut getName], [llength $registers] registers"
    dict set cuts $port [list $cut $base_port]
}

# Free spares: every input on a tie net, outputs open
set tie_nets {}
set free {}
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    set usable 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set usable 0 }
        } elseif {$net eq "NULL"} {
            set usable 0
        } else {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set usable 0
            }
        }
    }
    if {$usable} {
        dict lappend free [$master getName] $inst
    }
}
puts "eco: free spares [join [lmap {master insts} $free { string cat "$master [llength $insts]" }] {, }]"

# Same function at another drive, where the patch's master has no free spare left
proc family {master} {
    regsub {x[0-9p]+(_ASAP7_75t_\w+)$} $master {\1} base
    return $base
}

# Patch nets: ports map to base nets, inner nets get new ones
proc port_name {net} {
    regsub {\[(\d+)\]$} $net {[\1]} net
    return $net
}

# Places: registers and cut drivers anchor the ports, mapped spares the inner nets
proc net_points {net self} {
    global port_nets cuts mapped patch_cells
    if {[dict exists $port_nets $net]} {
        return [list [centre [[driver_of [dict get $port_nets $net]] getInst]]]
    }
    foreach {port cut} $cuts {
        if {$net eq $port || $net eq [lindex $cut 1]} {
            return [list [centre [[driver_of [lindex $cut 0]] getInst]]]
        }
    }
    set points {}
    foreach {name inst} $mapped {
        if {$name eq $self} continue
        if {$net in [dict values [dict get $patch_cells $name pins]]} {
            lappend points [centre $inst]
        }
    }
    return $points
}

proc nearest_spare {name x y} {
    global free mapped patch_cells
    set master [dict get $patch_cells $name master]
    set taken [dict values [dict remove $mapped $name]]
    set best ""
    set best_distance 0
    foreach {spare_master insts} $free {
        if {$spare_master ne $master && [family $spare_master] ne [family $master]} continue
        foreach inst $insts {
            if {$inst in $taken} continue
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare for $name ($master)"
    }
    return $best
}

proc place_cell {name} {
    global mapped patch_cells
    set points {}
    foreach net [dict values [dict get $patch_cells $name pins]] {
        lappend points {*}[net_points $net $name]
    }
    if {[llength $points] == 0} {
        return 0
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set mapped $name [nearest_spare $name $x $y]
    return 1
}

# First by what is already placed, then twice more by every neighbour
set mapped {}
set waiting [dict keys $patch_cells]
while {[llength $waiting] > 0} {
    set left {}
    foreach name $waiting {
        if {![place_cell $name]} {
            lappend left $name
        }
    }
    if {[llength $left] == [llength $waiting]} {
        error "eco: patch cells with no placed neighbour: $left"
    }
    set waiting $left
}
for {set round 0} {$round < 2} {incr round} {
    foreach name [dict keys $patch_cells] {
        place_cell $name
    }
}

# Connections. Nets whose pins change lose their wires, so the router draws them again, in guides
# that end at ECO_TOP_LAYER.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental
set touched {}
proc touch {net} {
    global touched
    if {$net ni $touched} {
        lappend touched $net
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Each cut net's old driver moves to a net of its own, which the patch reads
set patch_nets {}
foreach {port cut} $cuts {
    lassign $cut net base_port
    set driver [driver_of $net]
    set base_net [odb::dbNet_create $block "eco_[plain [$net getName]]_base"]
    reconnect $driver $base_net
    dict set patch_nets $port $net
    dict set patch_nets $base_port $base_net
}
foreach {port net} $port_nets {
    dict set patch_nets $port $net
}

set used {}
foreach {name cell} $patch_cells {
    set inst [dict get $mapped $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} [dict get $cell pins] {
        if {![dict exists $patch_nets $net_name]} {
            dict set patch_nets $net_name [odb::dbNet_create $block "eco_split_limit_[regsub -all {\W} $net_name _]"]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: spare [$inst getName] has no pin $pin"
        }
        reconnect $iterm [dict get $patch_nets $net_name]
    }
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    lappend used [format "%-28s %-24s %-22s %9s %9s" $name [dict get $cell master] [$inst getName] [microns $x] [microns $y]]
}

# Spare outputs that the patch left open, and unread tie nets, stay as they are
set rerouted 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental

# Detailed route of the touched nets, the rest kept
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Patch report
set report [open $::env(ECO_REPORT) w]
puts $report "Spares used ([llength $used])"
puts $report [format "%-28s %-24s %-22s %9s %9s" "patch cell" master spare x y]
foreach line $used {
    puts $report $line
}
puts $report ""
puts $report "Nets changed ([llength $touched]; $rerouted had wires)"
foreach net $touched {
    puts $report "  [plain [$net getName]]"
}
close $report

# Timing on the extracted wires, both corners
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach {port cut} $cuts {
    report_checks -through [get_nets [[lindex $cut 0] getName]] -format end -digits 3
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
