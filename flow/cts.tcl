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
source $root/flow/lib/routing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
file mkdir $route_dir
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
set hclk_net [[$block findBTerm hclk] getNet]
set tck_net [[$block findBTerm tck] getNet]
set switched_gate "NULL"
foreach iterm [$hclk_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_SW"} {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            error "cts: switched [$inst getName] takes hclk ahead of the domain clock gate"
        }
        set switched_gate $inst
    }
}
if {$switched_gate eq "NULL"} {
    error "cts: no clock gate of the switched region takes hclk"
}
set switched_gclk [[$switched_gate findITerm GCLK] getNet]

# Macro clock pins come off the tree, which would otherwise balance them with
# the flops, and are hung back 0.5 ns early once it stands
set macro_clocks {}
dict for {net sinks} [concat [clock_network $hclk_net] [clock_network $tck_net]] {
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

# Clock gates outside the collars at the centroid of their registers. The
# placer leaves a gate beside its enable logic, which can be hundreds of um
# from the registers, and the tree below it then adds levels that put port
# registers past the port skew window. The collars' gates stay, because the
# macro clock leads are set against their trees.
set gate_reach [expr {round(100 * $dbu)}]
set gates_moved 0
foreach inst $clock_gates {
    if {$inst eq $switched_gate || [string match *u_collar.* [$inst getName]]} {
        continue
    }
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers $iterm
        }
    }
    lassign [pin_centroid $registers] centre_x centre_y
    lassign [iterm_location [$inst findITerm GCLK]] gclk_x gclk_y
    if {abs($centre_x - $gclk_x) + abs($centre_y - $gclk_y) > $gate_reach} {
        $inst setLocation $centre_x $centre_y
        incr gates_moved
    }
}
puts "cts: $gates_moved clock gates moved to their registers"

# Trunks: large buffers about every 700 um on a double-width rule. The always-on
# trunk runs from the pin into the always-on region and ends at the centroid
# of its loads, the switched one runs inside the fence and ends at the gate.
set trunk_pitch 700.0
set trunk_cell sg13g2_buf_16
set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$core yMax] - round(10 * $dbu)}]
set always_on_start [list [expr {$pin_x - round(30 * $dbu)}] $start_y]
set switched_start [list [expr {$pin_x + round(20 * $dbu)}] $start_y]

set always_on_loads {}
foreach iterm [$hclk_net getITerms] {
    if {[$iterm getInst] ne $switched_gate} {
        lappend always_on_loads $iterm
    }
}
set always_on_pins [lmap iterm $always_on_loads {
    string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set always_on_trunk [build_trunk clock_trunk_aon $always_on_pins $always_on_start \
    [pin_centroid $always_on_loads] $trunk_pitch $trunk_cell]
set switched_trunk [build_trunk clock_trunk_sw \
    [list [string map {\\ {}} [$switched_gate getName]]/CLK] \
    $switched_start [list $gate_x $gate_y] $trunk_pitch $trunk_cell]

set switched_group [$block findGroup PD_SW]
foreach buffer $switched_trunk {
    $switched_group addInst $buffer
}
foreach buffer $always_on_trunk {
    odb::dbBoolProperty_create $buffer always_on 1
}
puts "cts: trunks of [llength $always_on_trunk] always-on and [llength $switched_trunk] switched buffers"

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list $hclk_net]
foreach buffer [concat [lrange $always_on_trunk 0 end-1] $switched_trunk] {
    lappend trunk_nets [output_net $buffer]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees below the trunk taps, behind every clock gate and on tck, leaves of
# at most 8 sinks for the library's fanout limit. The trunks get no tree.
set tree_nets {}
foreach top [list $hclk_net $tck_net] {
    dict for {net sinks} [clock_network $top] {
        if {[llength $sinks] && $net ni $trunk_nets} {
            lappend tree_nets [$net getName]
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

# The tree limits its leaves to 8 sinks but not its upper branches, and one
# of a trunk tap's trees came out with 9. The loads beyond the 8th along x
# then take a buffer of their own at their centre, which adds one stage to
# a few branches.
foreach top [list $hclk_net $tck_net] {
    dict for {net sinks} [clock_network $top] {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= 8} continue
        set by_x [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_location $iterm] 0]}]]
        set moved [lmap entry [lrange $by_x 7 end] {lindex $entry 0}]
        lassign [pin_centroid $moved] x y
        set pins [lmap iterm $moved {string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_fanout_split -net_name clock_fanout_split
        puts "cts: [$net getName] drove [llength $loads] loads, [llength $moved] of them now behind a buffer"
    }
}
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement
estimate_parasitics -placement

# Macro clock pins 0.5 ns ahead of their collar registers. Each hangs, by a
# buffer, on a buffered net of its domain's ungated tree whose arrival with
# that buffer comes nearest, among nets driven within reach of the pin and
# with room under the fanout limit of 8. All choices are made before any
# buffer goes in. The buffer stands at the net's driver and drives the long
# wire to the macro itself, so that the tree net keeps a short wire and the
# slew of its registers. With up to 300 um of wire a buf_8 gave the macro
# pins the slowest clock edges of the tree, so the buffer is a buf_16.
set macro_lead 0.5
set macro_buffer_delay 0.15
set macro_reach [expr {round(300 * $dbu)}]
set clock_fanout 8
set always_on_tap [output_net [lindex $always_on_trunk end]]
set_propagated_clock [all_clocks]
set macro_hookups {}
set hookup_loads {}
set collar_clocks {}
dict for {iterm domain_net} $macro_clocks {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set collar [join [lrange [split $name .] 0 end-2] .].
    set neighbours {}
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
        lappend neighbours {*}[get_fanin -to $pin -startpoints_only -flat]
    }
    foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
        lappend neighbours {*}[get_fanout -from $pin -endpoints_only -flat]
    }
    set arrivals {}
    foreach cell [lsort -unique [lmap pin $neighbours {get_full_name [get_cells -of_objects $pin]}]] {
        if {$cell eq $name || ![string equal -length [string length $collar] $collar $cell]} continue
        foreach clock_pin [get_pins -quiet $cell/* -filter "is_clock==1"] {
            set arrival [get_property $clock_pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend arrivals $arrival
                dict lappend collar_clocks $name/[[$iterm getMTerm] getName] [get_full_name $clock_pin]
            }
        }
    }
    if {![llength $arrivals]} {
        error "cts: no collar registers found around $name"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]

    set top [expr {$domain_net eq $hclk_net ? $always_on_tap : $domain_net}]
    lassign [iterm_location $iterm] macro_x macro_y
    set candidates {}
    foreach net [dict keys [clock_network $top 0]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[dict exists $hookup_loads $net]} {
            incr loads [dict get $hookup_loads $net]
        }
        if {$loads >= $clock_fanout} continue
        lassign [iterm_location $driver] x y
        set driver_pin [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
        set miss [expr {abs([get_property [get_pins $driver_pin] arrival_max_rise] + $macro_buffer_delay - $target)}]
        lappend candidates [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $miss $net]
    }
    if {![llength $candidates]} {
        error "cts: the tree of $name has no buffered net"
    }

    # A pin far from the tree takes the nearest nets
    set reach [expr {max($macro_reach, [lindex [lsort -integer -index 0 $candidates] 0 0])}]
    set best "NULL"
    set best_miss 1e9
    foreach candidate $candidates {
        lassign $candidate distance miss net
        if {$distance <= $reach && $miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    dict set macro_hookups $iterm $best
    dict incr hookup_loads $best
    puts [format "cts: %s on %s, aimed at %.3f ns from %d collar registers, missed by %.3f ns" \
        $name [$best getName] $target [llength $arrivals] $best_miss]
}
dict for {iterm net} $macro_hookups {
    lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
    $iterm connect $net
    insert_buffer -buffer_cell sg13g2_buf_16 \
        -load_pins [list [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name clock_macro -net_name clock_macro
}
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement

# Registers on the port paths of hclk within a window of their mean arrival,
# counting data, scan and the reset's recovery paths as the port budgets do.
# Where a part gates most of a port, its ungated address phase registers sit
# on leaves of the tree well ahead of the gated ones, so each early group of
# a leaf net gets a clock buffer of its own in front of it, for as many
# rounds as it takes. The buffer is a buf_4, since chains of buf_2 gave
# clock edges of up to 167 ps at the typical corner against 150 ps.
if {[info exists port_register_window]} {
    set port_clock_pins {}
    set budget_inputs [get_ports -quiet {cpu_h* dma_h* reg_h* fuse_* hresetn scan_in*} -filter "direction == input"]
    set budget_outputs [get_ports -quiet {cpu_h* dma_h* reg_h* reg_irq fuse_* sw_idle scan_out*} \
        -filter "direction == output"]
    foreach pin [concat [get_fanout -from $budget_inputs -endpoints_only -flat] \
            [get_fanin -to $budget_outputs -startpoints_only -flat]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
        if {[get_property $pin lib_pin_name] ni {D SCD CLK RESET_B}} continue
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        if {"hclk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
        dict set port_clock_pins [get_full_name $clock_pin] 1
    }
    set port_clock_pins [dict keys $port_clock_pins]

    # A gate whose port registers are spread wide drives a deep tree of its
    # own, and they come out late. Each gate whose port registers average more
    # than the window after the mean hangs, by a buffer as the macros do, on the
    # net of the ungated tree whose arrival brings them nearest to the mean. Of
    # the nets that miss by at most the window more than the best one, the
    # nearest to the gate is taken.
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $port_clock_pins {
        dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ungated_nets [dict keys [clock_network $always_on_tap 0]]
    set gate_hookups {}
    foreach inst $clock_gates {
        if {$inst eq $switched_gate || [string match *u_collar.* [$inst getName]]} continue
        set behind {}
        dict for {net sinks} [clock_network [[$inst findITerm GCLK] getNet] 0] {
            foreach iterm $sinks {
                set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
                if {[dict exists $arrivals $pin]} {
                    lappend behind [dict get $arrivals $pin]
                }
            }
        }
        if {![llength $behind]} continue
        set late [expr {[tcl::mathop::+ {*}$behind] / [llength $behind] - $mean}]
        if {$late <= $port_register_window} continue

        set name [string map {\\ {}} [$inst getName]]
        set target [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $late}]
        lassign [iterm_location [$inst findITerm CLK]] gate_x gate_y
        set candidates {}
        foreach net $ungated_nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {[dict exists $gate_hookups $net]} {
                incr loads [llength [dict get $gate_hookups $net]]
            }
            if {$loads >= $clock_fanout} continue
            lassign [iterm_location $driver] x y
            set driver_pin [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
            set miss [expr {abs([get_property [get_pins $driver_pin] arrival_max_rise] + $macro_buffer_delay \
                - $target)}]
            lappend candidates [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $miss $net]
        }
        if {![llength $candidates]} {
            error "cts: the ungated tree has no net with room for $name"
        }
        set best_miss [lindex [lsort -real -index 1 $candidates] 0 1]
        set best "NULL"
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance miss net
            if {$miss <= $best_miss + $port_register_window} {
                set best $net
                set best_miss $miss
                break
            }
        }
        dict lappend gate_hookups $best [$inst findITerm CLK]
        puts [format "cts: %s, %d port registers %.3f ns late, on %s, %.0f um away, missed by %.3f ns" $name \
            [llength $behind] $late [$best getName] [expr {$distance / double($dbu)}] $best_miss]
    }
    dict for {net iterms} $gate_hookups {
        lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
        set pins {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            lappend pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
            -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
            -buffer_name clock_gate_lift -net_name clock_gate_lift
    }
    puts "cts: new cells by domain [fence_new_cells]"
    detailed_placement

    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach pin $port_clock_pins {
            dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set early {}
        dict for {pin arrival} $arrivals {
            if {$arrival < $mean - $port_register_window} {
                dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
            }
        }
        puts [format "cts: round %d, %d port registers at %.3f ns on average, %d of them earlier than %.3f ns" \
            $round [dict size $arrivals] $mean [llength [concat {*}[dict values $early]]] \
            [expr {$mean - $port_register_window}]]
        if {![dict size $early]} break
        dict for {net pins} $early {
            set iterms [lmap pin $pins {sta::sta_to_db_pin [get_pins $pin]}]
            lassign [pin_centroid $iterms] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_port_delay -net_name clock_port_delay
        }
        puts "cts: new cells by domain [fence_new_cells]"
        detailed_placement
    }
}

# Clock gates are left alone by repair again
foreach inst $clock_gates {
    $inst setDoNotTouch 1
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $constraint_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup with margin for the global routes, which read about 0.6 ns worse
# than placement, then hold with the larger margin at the SRAM inputs
repair_timing -setup -setup_margin 0.3
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement
estimate_parasitics -placement
repair_hold
puts "cts: new cells by domain [fence_new_cells]"
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Lead of each macro clock over its collar registers, as built
dict for {macro_pin pins} $collar_clocks {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
    puts [format "cts: %s at %.3f ns, its collar registers at %.3f ns on average, lead %.3f ns" \
        $macro_pin $arrival $mean [expr {$mean - $arrival}]]
}

write_db $route_dir/cts.odb
write_def $route_dir/cts.def
