# Power grid: VDD over the always-on region, VDD_SW over the switched fence,
# VSS common. Nothing is drawn on TopMetal2, which belongs to the chip.

# Supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
puts "grid: [connect_supplies] supply pins moved to VDD_SW"

# Grids, one for each domain: Metal1 rails, Metal5 stripes across the core
# and TopMetal1 straps. The chip's TopMetal2 straps cross these to feed the
# block.
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# Metal5 runs along the rails, so each stripe lies on a rail of its own net
# (VSS on even row edges, the supply three rows up). A rail of the other net
# under a stripe would get no via stack to TopMetal1. A net's stripes repeat
# every 8 rows (30.24 um), closer than the 38.8 um of a macro's VDD! pins, so
# every macro gets crossings on all its supplies.
#
# A stripe takes its rail by one short via array in each row segment, and
# otherwise through the stacks at the TopMetal1 crossings. A via along the
# whole overlap would fill Metal2 to Metal4 over the rail and leave a wall
# every 15 um that no vertical signal wire can cross.
set stripe_pitch [expr {8 * $row_height}]
set stripe_offset [expr {2 * $row_height}]
set stripe_width 1.0
set stripe_spacing [expr {3 * $row_height - $stripe_width}]
set rail_via_cuts 10
foreach {grid domain} {core_grid CORE switched_grid PD_SW} {
    define_pdn_grid -name $grid -voltage_domains $domain -pins TopMetal1 -starts_with GROUND
    add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid $grid -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
        -spacing $stripe_spacing -offset $stripe_offset
    add_pdn_stripe -grid $grid -layer TopMetal1 -width 5.0 -pitch $strap_pitch -offset 20.0
    add_pdn_connect -grid $grid -layers {Metal1 Metal5} -max_columns $rail_via_cuts
    add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# SRAM grids: vias from the macros' Metal4 supply pins up to the Metal5
# stripes that cross them. A macro grid in the switched region's domain draws
# none of its own stripes (pdngen finds it empty), though its vias to the
# region grid's stripes are made, so the stripes belong to the domain grids.
set always_on_macros {}
set switched_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pattern ^[regsub -all {[][\\.$^*+?(){}|]} [$inst getName] {\\&}]$
    if {[string match u_switched.* [$inst getName]]} {
        lappend switched_macros $pattern
    } else {
        lappend always_on_macros $pattern
    }
}
foreach {grid macros domain} [list \
    macro_core_grid $always_on_macros CORE \
    macro_switched_grid $switched_macros PD_SW] {
    define_pdn_grid -macro -name $grid -instances $macros -voltage_domains $domain -halo {0.0 0.0}
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
}
pdngen

# VSS is common, but each domain draws its own grid. Every VSS rail is joined
# to its twin across the well gap on Metal1, and every VSS stripe to its twin
# across the boundary on Metal5, which also holds where short rows beside the
# boundary were left out. VDD and VDD_SW stay apart.
set vss [$block findNet VSS]
set joint [odb::dbSWire_create $vss ROUTED]
foreach {layer_name shape} {Metal1 FOLLOWPIN Metal5 STRIPE} {
    set west_ends {}
    set east_starts {}
    foreach swire [$vss getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box getWireShapeType] ne $shape} continue
            set key [list [$box yMin] [$box yMax]]
            if {[$box xMax] <= $gap_end} {
                if {![dict exists $west_ends $key] || [dict get $west_ends $key] < [$box xMax]} {
                    dict set west_ends $key [$box xMax]
                }
            } elseif {[$box xMin] >= $gap_end} {
                if {![dict exists $east_starts $key] || [dict get $east_starts $key] > [$box xMin]} {
                    dict set east_starts $key [$box xMin]
                }
            }
        }
    }
    set layer [[$block getTech] findLayer $layer_name]
    set joined 0
    dict for {key west_end} $west_ends {
        if {![dict exists $east_starts $key]} continue
        if {$layer_name eq "Metal1" && ($west_end != $gap_start || [dict get $east_starts $key] != $gap_end)} continue
        lassign $key y_min y_max
        odb::dbSBox_create $joint $layer $west_end $y_min [dict get $east_starts $key] $y_max $shape
        incr joined
    }
    puts "grid: $joined VSS shapes on $layer_name joined across the boundary"
}
