# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set chain_count 16

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *u_clock_divider.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# One horizontal band of the die per chain, equal in flops. Each chain runs east along the lower
# half of its band and returns west along the upper half, so both ends lie near the west pins.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap entry [concat $outward $inward] { lindex $entry 0 }]
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop [lindex $chains $chain] {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties scan_out low until the chains exist. A tie cell left driving nothing goes.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        foreach pin [$tied getITerms] {
            if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$pin getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}

puts "scan stitch: $flop_count flops in $chain_count chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]]"
