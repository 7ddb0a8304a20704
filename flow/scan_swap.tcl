# Scan flop swap: every DFFHQN flop becomes its SDFH twin, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

# The sensor clock divider stays out of the chains, since shifting it would stop sensor_clk.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive flavor]} {
        continue
    }
    if {[string match *u_clock_divider.* [$inst getName]]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates open in shift, so their test enables follow scan_en too
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
        $pin disconnect
        $pin connect $scan_enable
    }
    incr gates
}

# Placement leaves scan_en alone until its own tree is built after global placement
$scan_enable setDoNotTouch 1

puts "scan swap: $swapped flops now SDFH, $gates clock gates on scan_en"
if {$swapped == 0} {
    error "scan swap: no flop was swapped"
}
