# Changed nets of a metal-only patch, routed in a scratch session read from
# the patched DEF. Every other net is made special here, which must never
# reach the patched database, so only the changed nets' wires leave the
# session, in route_dir/changed_wires.tcl.

set root [file normalize [file dirname [info script]]/../..]
set route_dir $::env(ROUTE_DIR)
file mkdir $route_dir
source $root/flow/config.tcl
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
    source $root/flow/config_$::env(SPEED_GRADE).tcl
}
set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

source $root/flow/lib/routing.tcl
source $root/flow/lib/route_changed.tcl
set changed [read_net_list $::env(CHANGED_NETS)]
puts "route changed: [llength $changed] nets: [join $changed {, }]"

# Nets over the changed pins are routed again with them
set covering [covering_nets $changed]
puts "route changed: [llength $covering] nets over changed pins: [join $covering {, }]"
set changed [lsort -unique [concat $changed $covering]]
set list [open $route_dir/routed_nets.txt w]
puts $list [join $changed \n]
close $list

# A net that lost a pin may still carry its old wires
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "route changed: old wires taken off $name"
    }
}

set_routing_layers -signal $signal_layers -clock $signal_layers
set start [clock milliseconds]
lassign [route_changed_nets $changed] violations antennas
puts [format "route changed: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
write_net_wires $changed $route_dir/changed_wires.tcl

# Wire length of each changed net, against half the perimeter of its pins
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set box [odb::Rect]
    $box mergeInit
    foreach iterm [$net getITerms] {
        $box merge [$iterm getBBox]
    }
    puts [format "route changed: %s, %.1f um of wire, pins span %.1f um" $name \
        [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}] \
        [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]]
}

if {$violations > 0} {
    error "route changed: $violations router violations, see $route_dir/changed_drc.rpt"
}
