# ECO rounds on the routed design, timed on sign-off's extraction

set root [file normalize [file dirname [info script]]/..]

# A round in the functional mode first, then one in standby, whose port
# budgets count from the always-on registers alone and so read hold at the
# inputs tighter
set constraint_mode func
set stage_input route.odb
set eco_name eco
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "standby"} {
    set constraint_mode standby
    set stage_input eco.odb
    set eco_name eco_standby
}
source $root/flow/lib/routed_stage.tcl
read_guides $route_dir/route.guide

# Cell and net state before a repair
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Cells that are new, resized or moved since a cell_state
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Slew misses at the slow corner
proc slew_violators {{checks -max_slew}} {
    sta::redirect_string_begin
    report_check_types {*}$checks -violators -corner slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# A load pin can miss its slew limit behind a driver that meets its own
# output limit and has no stronger size (sg13g2_o21ai_1 into an SRAM data
# pin), because a weak buffer or inverter far up its input makes that
# input slow. repair_design sees no fault there, so such feeders are sized
# up to drive 4 here. The SRAM's data pins allow 0.6 ns, so a feeder counts
# once the driver's input is slower than feeder_slew.
set feeder_slew 0.5
proc size_feeders {} {
    set sized 0
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} continue
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[get_property $input slew_max] < $::feeder_slew} continue
            set feeder [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            if {![llength $feeder]} continue
            set cell [get_cells -of_objects $feeder]
            if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(sg13g2_(?:buf|inv))_(1|2)$} $master -> family]} continue
            replace_cell $cell ${family}_4
            incr sized
        }
    }
    return $sized
}

# A macro input that still misses its slew limit behind a gate of the
# smallest drive sees the slew of the long wire itself, so it gets a buffer
# of its own beside the pin
proc buffer_macro_pins {} {
    set block [ord::get_db_block]
    set buffered 0
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list $name] \
            -location [list $x $y] -buffer_name eco_macro_pin -net_name eco_macro_pin
        incr buffered
    }
    return $buffered
}

# Figures of a round on a fresh extraction
# Each net with a slew miss on the extraction gets a strong buffer beside its
# driver, which then drives the long wire in its place
proc buffer_slow_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set done {}
    foreach name [slew_violators {-max_slew -max_capacitance}] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {$net_name in $done} continue
        lappend done $net_name
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} continue
        set loads [lmap load [get_pins -of_objects $net -filter "direction == input"] {get_full_name $load}]
        set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set box [$driver_inst getBBox]
        if {[[$driver_inst getMaster] isBlock]} {
            set box [[$driver_inst findITerm [get_property $driver lib_pin_name]] getBBox]
        }

        # A clock gate's enable takes the buffer too. The gate is dont_touch
        # against repair, which also refuses a buffer at its pin, so that is
        # lifted while the buffer goes in.
        set held {}
        foreach load $loads {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $load]]]]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend held $inst
            }
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $loads \
            -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name eco_slow_net -net_name eco_slow_net]
        foreach inst $held {
            $inst setDoNotTouch 1
        }

        # The buffer keeps the domain of an always-on driver. Left to its
        # loads, one that drives only switched pins would join the fence and
        # leave the driver with the long wire.
        if {[domain_of $driver_inst [$block findGroup PD_SW]] eq "always_on"} {
            odb::dbBoolProperty_create [$block findInst [get_full_name $buffer]] always_on 1
        }
    }
    return [llength $done]
}

proc round_figures {round} {
    set def $::route_dir/${::eco_name}_$round.def
    write_def $def
    extract_corners $def
    set figures [dict create \
        setup [expr {[sta::worst_slack_cmd max] * 1e9}] \
        hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        router [detailed_route_num_drvs] \
        antennas [check_antennas -report_file $::route_dir/${::eco_name}_$round.antenna.rpt]]
    puts [format "$::eco_name: round %d, setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, router violations %d, antennas %d" \
        $round [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
        [dict get $figures capacitance] [dict get $figures router] [dict get $figures antennas]]
    return $figures
}

proc round_met {figures} {
    expr {[dict get $figures setup] >= $::setup_guard_band && [dict get $figures hold] >= $::hold_guard_band
          && [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0
          && [dict get $figures router] == 0 && [dict get $figures antennas] == 0}
}

# The router's count needs a run in this session. On the routed design it
# finds nothing to route and only checks.
detailed_route -output_drc $route_dir/${eco_name}_drc.rpt -verbose 0
set figures [round_figures 0]

# Setup aims a little past the guard band, since the new wires of a round
# are only known after it is routed
set setup_margin [expr {$setup_guard_band + 0.03}]
set rounds 3

# A part may ask for only the repairs that the last round's extraction calls
# for. Slew misses are then buffered from that extraction, since the
# incremental route's estimate can read a long wire as meeting its limit,
# and clamps, setup and hold are left alone while they are met, since each
# such round cost setup that the next extraction showed.
set by_need [expr {[info exists eco_repairs_by_need] && $eco_repairs_by_need}]
for {set round 1} {$round <= $rounds && ![round_met $figures]} {incr round} {
    set cells_before [cell_state]
    set pins_before [net_pins]
    if {$by_need} {
        if {[dict get $figures slew] || [dict get $figures capacitance]} {
            puts "eco: round $round, [buffer_slow_nets] slow nets buffered at their drivers"
        }
        global_route -start_incremental
        if {[dict get $figures setup] < $setup_guard_band} {
            if {[info procs repair_setup_in_place] ne ""} {
                repair_setup_in_place $setup_margin
            } else {
                repair_timing -setup -setup_margin $setup_margin
            }
        }
        if {[dict get $figures hold] < $hold_guard_band} {
            repair_hold
        }
    } else {
        global_route -start_incremental

        puts "eco: round $round, [size_clamps] clamps sized up"
        repair_design -slew_margin 10 -cap_margin 10
        puts "eco: round $round, [size_feeders] feeders of slow pins sized up"
        puts "eco: round $round, [buffer_macro_pins] macro pins buffered"
        if {[info procs repair_setup_in_place] ne ""} {
            repair_setup_in_place $setup_margin
        } else {
            repair_timing -setup -setup_margin $setup_margin
        }
        repair_hold
    }
    puts "eco: round $round, new cells by domain [fence_new_cells]"

    # Only the changed cells are legalized. The others are held as they
    # stand, so their wires stay valid.
    set changed [changed_cells $cells_before]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set changed [changed_cells $cells_before]

    # Wires come off every net whose pins changed or whose cells moved or
    # were resized, because the old wires can miss the new pin shapes
    set touched {}
    dict for {net pins} [net_pins] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
            dict set touched $net 1
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco: round $round, [llength $changed] cells changed, wires taken off $rewired more nets"

    global_route -end_incremental
    detailed_route -output_drc $route_dir/${eco_name}_drc.rpt -verbose 0
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $route_dir/${eco_name}_drc.rpt -verbose 0
    }
    set figures [round_figures $round]
}

check_placement
report_setup_endpoints slow 5
write_db $route_dir/$eco_name.odb
write_def $route_dir/$eco_name.def
