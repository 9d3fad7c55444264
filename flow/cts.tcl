# Clock trees: hclk trunks, the switched clock gate, the trees below them and
# the tck tree, then timing and hold repair on the propagated clocks

set root [file normalize [file dirname [info script]]/..]
set route_dir $root/build/route
if {[info exists ::env(ROUTE_DIR)]} {
    set route_dir $::env(ROUTE_DIR)
}
set start_db $root/build/flow/place.odb
if {[info exists ::env(PLACE_DB)]} {
    set start_db $::env(PLACE_DB)
}
source $root/flow/setup.tcl
source $root/flow/lib/clock_tree.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
file mkdir $route_dir
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set core [$block getCoreArea]
estimate_parasitics -placement

# Clock gates are dont_touch for repair. The trunks and trees need to reach
# their pins, so the mark is off until the trees stand.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
        $inst setDoNotTouch 0
    }
}

# Sinks of hclk: the domain clock gate of the switched region, and the
# always-on loads beside it
set hclk_sinks [dict get [clock_network hclk] [[$block findBTerm hclk] getNet]]
set switched_gate "NULL"
set always_on_loads {}
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_SW"} {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            error "cts: switched [$inst getName] takes hclk ahead of the domain clock gate"
        }
        set switched_gate $inst
    } else {
        lappend always_on_loads $iterm
    }
}
if {$switched_gate eq "NULL"} {
    error "cts: no clock gate of the switched region takes hclk"
}
set switched_gclk [[$switched_gate findITerm GCLK] getNet]

# Macro clock pins come off the tree, which would otherwise balance them with
# the flops, and are hung back 0.5 ns early once it stands
set macro_clocks {}
dict for {net sinks} [concat [clock_network hclk] [clock_network tck]] {
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set macro_clocks $iterm $net
        }
    }
}
dict for {iterm net} $macro_clocks {
    $iterm disconnect
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree"

# Switched clock gate at the centroid of its sinks, macros included
set switched_sinks {}
foreach iterm [$switched_gclk getITerms] {
    if {[$iterm isInputSignal]} {
        lappend switched_sinks $iterm
    }
}
dict for {iterm net} $macro_clocks {
    if {$net eq $switched_gclk} {
        lappend switched_sinks $iterm
    }
}
lassign [pin_centroid $switched_sinks] gate_x gate_y
$switched_gate setLocation $gate_x $gate_y
puts [format "cts: switched clock gate at %.1f %.1f for %d sinks" \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] [llength $switched_sinks]]

# Trunks: buffers about every 0.7 um on a double-width rule. The always-on
# trunk runs from the pin into the always-on region and ends at the centroid
# of its loads, the switched one runs inside the fence and ends at the gate.
set trunk_pitch 700.0
set trunk_cell sg13g2_buf_16
lassign [iterm_location [lindex [[[$block findBTerm hclk] getNet] getITerms] 0]] pin_x pin_y
foreach box [[$block findBTerm hclk] getBPins] {
    set pin_box [$box getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
set start_y [expr {[$core yMax] - round(10 * $dbu)}]
set always_on_start [list [expr {$pin_x - round(30 * $dbu)}] $start_y]
set switched_start [list [expr {$pin_x + round(20 * $dbu)}] $start_y]

set always_on_pins [lmap iterm $always_on_loads {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
set always_on_pins [lmap name $always_on_pins {string map {\\ {}} $name}]
set always_on_trunk [build_trunk clock_trunk_aon $always_on_pins $always_on_start \
    [pin_centroid $always_on_loads] $trunk_pitch $trunk_cell]
set switched_trunk [build_trunk clock_trunk_sw \
    [list [string map {\\ {}} [$switched_gate getName]]/CLK] \
    $switched_start [list $gate_x $gate_y] $trunk_pitch $trunk_cell]
set switched_trunk [lrange $switched_trunk 0 end]

set switched_group [$block findGroup PD_SW]
foreach buffer $switched_trunk {
    $switched_group addInst $buffer
}
foreach buffer $always_on_trunk {
    odb::dbBoolProperty_create $buffer always_on 1
}
puts "cts: trunks of [llength $always_on_trunk] always-on and [llength $switched_trunk] switched buffers"

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [[$block findBTerm hclk] getNet]]
foreach buffer [concat [lrange $always_on_trunk 0 end-1] $switched_trunk] {
    lappend trunk_nets [output_net $buffer]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees below the trunk taps, behind every clock gate and on tck, leaves of
# at most 8 sinks for the library's fanout limit. The trunks get no tree.
set tree_nets {}
foreach port {hclk tck} {
    dict for {net sinks} [clock_network $port] {
        if {[llength $sinks] || [lsearch -exact $clock_gates [[$net getFirstOutput] getInst]] >= 0} {
            if {$net ni $trunk_nets} {
                lappend tree_nets [$net getName]
            }
        }
    }
}
puts "cts: trees on [llength $tree_nets] nets"
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement

clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -apply_ndr none \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement
estimate_parasitics -placement

# Macro clock pins 0.5 ns ahead of the registers around them: each hangs on
# the tree net of its domain whose arrival, with a buffer at the pin, comes
# nearest that, among nets whose drivers stand within reach of the pin
set macro_lead 0.5
set macro_reach [expr {round(300 * $dbu)}]
set_propagated_clock [all_clocks]
dict for {iterm domain_net} $macro_clocks {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set neighbours {}
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
        lappend neighbours {*}[get_fanin -to $pin -startpoints_only -flat]
    }
    foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
        lappend neighbours {*}[get_fanout -from $pin -endpoints_only -flat]
    }
    set arrivals {}
    foreach pin $neighbours {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        error "cts: no registers found around $name"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]

    # The domain's tree, from the net that the macro was on
    lassign [iterm_location $iterm] macro_x macro_y
    set best "NULL"
    set best_error 1e9
    dict for {net sinks} [clock_network [expr {[string match u_switched.* [$inst getName]] ? "hclk" : "hclk"}]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $net in $trunk_nets} continue
        lassign [iterm_location $driver] x y
        if {abs($x - $macro_x) + abs($y - $macro_y) > $macro_reach} continue
        if {![is_below $net $domain_net]} continue
        set arrival [get_property [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]] arrival_max_rise]
        set error [expr {abs($arrival + 0.15 - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq "NULL"} {
        set best $domain_net
    }
    $iterm connect $best
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name/[[$iterm getMTerm] getName]] \
        -location [list [expr {$macro_x / double($dbu)}] [expr {$macro_y / double($dbu)}]] \
        -buffer_name clock_macro -net_name clock_macro]
    puts [format "cts: %s on %s, aimed at %.3f ns" $name [$best getName] $target]
}
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement

# Clock gates are left alone by repair again
foreach inst $clock_gates {
    $inst setDoNotTouch 1
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $root/constraints/$constraint_mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup, then hold with margin for the SRAM inputs
repair_timing -setup
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $route_dir/cts.odb
write_def $route_dir/cts.def
