# After global placement: scan enable tree, then a buffer on every input port that still meets logic

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# buffer_ports left eng_data_tready driving two gates directly, which sign-off fails. Each input
# that still reaches anything but a buffer or inverter gets a buffer beside its pin, and so does
# each of PORT_BUFFERS_ALWAYS behind a buffer of its own, which repair may take out. In release
# 1.8's first integrated build it took out map_req_ready's and left the port on a NAND.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare && [$bterm getName] ni $::env(PORT_BUFFERS_ALWAYS)} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -load_pins $loads -buffer_cell BUFx3_ASAP7_75t_SL \
        -buffer_name port_buffer -net_name [$bterm getName]_buffered \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "port buffers: [$bterm getName]"
    incr added
}
puts "port buffers: $added added"

# Timing repair after the tree removed the buffers of eng_data_tready and map_req_ready, whose
# enables are setup-critical, and left the ports driving logic again. The buffers stay put.
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The ports of PORT_NETS_KEPT keep their net and the cells on it as they are. Repair put a buffer of
# its own between rst_n and its port buffer, took both out after the tree, and left rst_n driving
# the reset synchronizer. Other input buffers stay free: kept, they cost 600 more hold buffers,
# which hold repair then put on each load of the buffer instead of once ahead of it.
foreach name $::env(PORT_NETS_KEPT) {
    set net [[$block findBTerm $name] getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}

# The passage's density limit steers global placement alone. Taps and spares stand fixed under it,
# which the legalizer's check refuses, so it goes before detailed placement.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# The staging write-data registers are free again for detailed placement and the repairs
foreach {pattern bank side} $::env(WRITE_DATA_STAGES) {
    foreach inst [$block getInsts] {
        if {[string first $pattern [$inst getName]] == 0 && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
