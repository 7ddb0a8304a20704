# Power grid: the digital mesh on VDD and VSS (the sensor's own supply follows in sensor_grid.tcl)

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# The sensor's supply nets, which the netlist does not have
foreach {name type} {VDD_SENSOR POWER VSS_SENSOR GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern .* -pin_pattern {^VDD_SENSOR$} -power
add_global_connection -net VSS_SENSOR -inst_pattern .* -pin_pattern {^VSS_SENSOR$} -ground
global_connect

set sensor_box [[$block findInst u_sensor] getBBox]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Offset of a strap pair whose VDD strap is centred on a VDD bump column or row
proc strap_offset {centre origin pitch} {
    set offset [expr {fmod($centre - $origin - $::mesh_width / 2, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}

# Digital grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the one horizontal signal layer over the macros and the most congested, so its straps are
# the narrowest width above the minimum that the layer allows. With the M7 pairs below every 5.4 um
# no M6 strap carries current further than 2.7 um.
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 mesh, aligned to the bumps
# Each net's straps repeat every 50/9 um, so that a VDD strap runs through every VDD bump and a
# VSS strap through every VSS bump 25 um further, and three straps of a net lie under each 16 um
# pad. M8 and M9 carry no signals.
set mesh_pitch [format %.4f [expr {$bump_pitch / 9.0}]]
set mesh_width 1.6
set bump_column [expr {$sensor_x - $bump_offset}]
set bump_row [expr {$sensor_y - $bump_offset}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [strap_offset $bump_row $core_bottom $mesh_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [strap_offset $bump_column $core_left $mesh_pitch] -starts_with POWER

# M7 straps between M6 and the mesh, a pair every M6 pitch. M7 also carries signals, but little:
# every 10.8 um, the cells in the descriptor queue's 8 um channel, which holds one M5 pair, saw
# 8.8 mV on VDD.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, strapped along their length
# A macro draws up to 25 uA/um2, several times the logic, so each of its M4 pins gets a via every
# 1.08 um from M5 straps of its own, which pass the current to every M6 strap above it. M7 straps
# over the macro, a pair every M6 pitch, take it up to the mesh, because M6 alone carried a
# register file's current 10 um sideways to the nearest core M7 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# Register files: the descriptor queue at the east edge draws the densest current, so its M7
# pairs stand every 2.7 um and no M6 strap carries its current further than 1.35 um.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile.*} -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfile -layer M7 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}
