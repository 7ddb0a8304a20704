# Buffer tree on scan_en, built on the placed loads

set block [ord::get_db_block]

set root [[$block findBTerm scan_en] getNet]
if {$root eq "NULL"} {
    error "scan enable tree: port scan_en has no net"
}

# Any buffer already on scan_en goes first, so the tree sees every load.
$root setDoNotTouch 0
set removed 0
while 1 {
    set buffer ""
    foreach pin [$root getITerms] {
        set master [[$pin getInst] getMaster]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[string match INV* [$master getName]]} {
            error "scan enable tree: an inverter [[$pin getInst] getName] drives from scan_en"
        }
        if {[string match BUF* [$master getName]]} {
            set buffer [$pin getInst]
            break
        }
    }
    if {$buffer eq ""} {
        break
    }
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect $root
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}

proc pin_place {pin} {
    set box [[$pin getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves along the wider side until each group fits one buffer and, at the flops, spans at most
# SCAN_ENABLE_SPAN um. Without the span a group of 32 scattered loads (spare flops among them) ran
# 200 um across and broke the slew limit.
proc groups {loads fanout span} {
    set places [lmap pin $loads { concat $pin [pin_place $pin] }]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && ([llength $loads] == 1 || $extent <= $span)} {
        return [list $loads]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap place [lsort -integer -index $axis $places] { lindex $place 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] [groups [lrange $sorted $half end] $fanout $span]
}

# Flops in groups of 32 on BUFx4, those buffers in groups of 16 on BUFx12, then BUFx12 in groups
# of four up to a single buffer. A wide top level left one net with 17 loads across the whole die,
# far over the slew limit, and repair_design skips scan_en because of its case analysis. BUFx4 in
# groups of 32 at the second level came within 10 ps of the limit and went over it once M7 carried
# more supply straps.
proc level_fanout {level} {
    expr {$level == 0 ? 32 : $level == 1 ? 16 : 4}
}

proc level_master {level} {
    [ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
}

proc add_buffer {block master name loads x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {_buffer ""} $name]]
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    list $buffer $net
}

set loads [$root getITerms]
set tree {}
set level 0
set buffers 0
while {[llength $loads] > 1} {
    set next {}
    set span [expr {$level == 0 ? round($::env(SCAN_ENABLE_SPAN) * [$block getDbUnitsPerMicron]) : 1 << 40}]
    foreach group [groups $loads [level_fanout $level] $span] {
        set places [lmap pin $group { pin_place $pin }]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        lassign [add_buffer $block [level_master $level] "scan_enable_buffer_${level}_$buffers" $group $x $y] buffer net
        lappend tree $buffer $net
        lappend next [$buffer findITerm A]
        incr buffers
    }
    set loads $next
    incr level
}

# Root buffer beside the port, so the weak input driver sees a short net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
lassign [add_buffer $block [level_master 2] scan_enable_buffer_root $loads $root_x $root_y] buffer net
[$buffer findITerm A] connect $root
lappend tree $buffer $net
incr buffers

# Placement and repair keep the tree as built
foreach object [concat $tree $root] {
    $object setDoNotTouch 1
}

puts "scan enable tree: $removed buffers removed, $buffers buffers in [expr {$level + 1}] levels"
