# ECO 1 on release 1.2's routed layout: ECC_LOG holds an uncorrectable event
# until a clearing write

set root [file normalize [file dirname [info script]]/../..]
set route_dir $::env(ROUTE_DIR)
file mkdir $route_dir
set start_dir $root/build/route
set start_db $start_dir/final.odb
set ::clock_tree_built 1
source $root/flow/setup.tcl
source $root/flow/lib/clock_tree.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_propagated_clock [all_clocks]
source $root/flow/lib/routing.tcl
source $root/flow/lib/fill.tcl
read_guides $start_dir/route.guide

# Fill comes out, so that the patch and the ECO rounds find free sites. The
# final stage puts it back wherever its sites are still free.
puts "patch: [save_fill $route_dir/start_fill.tsv] fill cells set aside"

# Start cells and their places
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

global_route -start_incremental

# Queries
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

proc register_of {name} {
    set driver [[find_net $name] getFirstOutput]
    if {$driver eq "NULL"} {
        error "patch: nothing drives $name"
    }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin is not connected"
    }
    return $net
}

# New gates are named eco1_ and their output, and drive a net of that name
# with _out after it (netlist readers refuse a cell and a net of one name). A
# gate given pins to stand beside starts at their centre.
set new_cells {}
set beside [dict create]
proc add_gate {name master inputs {pins {}}} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco1_$name]
    set net [odb::dbNet_create $::block eco1_${name}_out]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $inputs $pin]} {
            $iterm connect [dict get $inputs $pin]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lappend ::new_cells $inst
    if {[llength $pins]} {
        dict set ::beside [$inst getName] $pins
    }
    return $net
}

# Nets whose pins change lose their wires and are routed again. The clock
# gate is dont_touch, so the mark is lifted while its pin changes.
set touched {}
proc rewire {iterm net} {
    lappend ::touched [[$iterm getNet] getName] [$net getName]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Registers of the log, and the port's state and word
set log {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend log [register_of u_control_registers.ecc_log\[$bit\]]
}
proc q {bit} {
    find_net u_control_registers.ecc_log\[$bit\]
}
proc word {bit} {
    find_net u_reg_port.word\[$bit\]
}
proc state {bit} {
    find_net u_reg_port.state\[$bit\]
}
set log_gate [$block findInst u_control_registers.u_log_gate.u_cell]
set log_event [pin_net $log_gate GATE]

# Write of ECC_LOG: the register port in WRITE_DATA (state 3, encoded as in
# the RTL) at word 0x006. The decode stands beside the port's registers, and
# an inverter of drive 4 carries its complement over to the log.
set port [lmap net [list [state 0] [state 1] {*}[lmap bit {0 1 2 3 4 5 6 7 8 9} {word $bit}]] {
    $net getFirstOutput
}]
set high_zero [add_gate word_high_zero sg13g2_nor4_1 [list A [word 9] B [word 8] C [word 7] D [word 6]] $port]
set low_zero [add_gate word_low_zero sg13g2_nor4_1 [list A [word 5] B [word 4] C [word 3] D [word 0]] $port]
set state_match [add_gate write_state_match sg13g2_and4_1 [list A [state 1] B [state 0] C [word 2] D [word 1]] \
    $port]
set log_write [add_gate log_write sg13g2_and3_1 [list A $high_zero B $low_zero C $state_match] $port]
set log_write_n [add_gate log_write_n sg13g2_inv_4 [list A $log_write] $port]

# Clock gate: an event or the write
rewire [$log_gate findITerm GATE] [add_gate log_enable sg13g2_nand2b_1 [list A_N $log_event B $log_write_n]]

# The entry passes unless the write clears the log without an event. The log
# is held while it has an uncorrectable entry and no write comes. Each is
# copied once for every group of up to eight loads, nearest in x together,
# at drive 2 because a group can span 250 um.
set max_fanout 8
proc groups_by_x {bits} {
    set sorted [lsort -integer -command {apply {{a b} {
        expr {[lindex [[lindex $::log $a] getLocation] 0] - [lindex [[lindex $::log $b] getLocation] 0]}
    }}} $bits]
    set count [expr {int(ceil([llength $sorted] / double($::max_fanout)))}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set groups {}
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    }
    return $groups
}

set pass_bits {31}
set held_bits {30}
for {set bit 0} {$bit < 24} {incr bit} {
    if {$bit >= 2} {
        lappend pass_bits $bit
    }
    lappend held_bits $bit
}

set index 0
foreach group [groups_by_x $pass_bits] {
    set net [add_gate entry_pass_$index sg13g2_or2_2 [list A $log_event B $log_write_n]]
    foreach bit $group {
        dict set entry_pass $bit $net
    }
    incr index
}
set index 0
foreach group [groups_by_x $held_bits] {
    set net [add_gate log_held_$index sg13g2_and3_2 [list A [q 31] B [q 22] C $log_write_n]]
    foreach bit $group {
        dict set log_held $bit $net
    }
    incr index
}

# Next state of each register, from the entry that it takes today (bits 1:0
# of an entry are 0), with its gates beside it. Bits 29:24 stay as they are.
set entries {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 30 31} {
    dict set entries $bit [pin_net [lindex $log $bit] D]
}
for {set bit 0} {$bit < 24} {incr bit} {
    set data [[lindex $log $bit] findITerm D]
    if {$bit < 2} {
        set next [add_gate next_$bit sg13g2_and2_1 [list A [dict get $log_held $bit] B [q $bit]] $data]
    } else {
        set passed [add_gate entry_$bit sg13g2_and2_1 [list A [dict get $entries $bit] \
            B [dict get $entry_pass $bit]] $data]
        set next [add_gate next_$bit sg13g2_mux2_1 [list A0 $passed A1 [q $bit] \
            S [dict get $log_held $bit]] $data]
    }
    rewire $data $next
}

# Overrun: a held log takes an uncorrectable event in bit 30. Bit 22 of the
# entry is that event whenever there is one. The event is taken beside its
# drivers and carried over to bit 30 by a gate of drive 2.
set data [[lindex $log 30] findITerm D]
set event_drivers [list [[dict get $entries 22] getFirstOutput] [$log_event getFirstOutput]]
set uncorrectable [add_gate uncorrectable sg13g2_and2_2 [list A [dict get $entries 22] B $log_event] \
    $event_drivers]
set overrun [add_gate overrun sg13g2_or2_1 [list A [q 30] B $uncorrectable] $data]
rewire $data [add_gate next_30 sg13g2_and2_1 [list A [dict get $log_held 30] B $overrun] $data]

# Valid bit
rewire [[lindex $log 31] findITerm D] [dict get $entry_pass 31]

puts "patch: [llength $new_cells] cells added"

# Cells that drive nothing any more go, and then the drivers of their inputs
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept {}
set nets [lsort -unique [lmap net [dict values $entries] {$net getName}]]
while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $other
            } else {
                lappend nets [$other getName]
            }
        }
        set loaded 0
        foreach other $outputs {
            if {[has_loads $other]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "patch: [llength $swept] cells swept: [join $swept {, }]"

# Start places. The gates that were given pins stand at their centre, so that
# long wires are driven by the strong gates at their ends. The copies of the
# shared gates and the clock gate's enable start at the mean of the pins that
# they join, new cells counting where they stand, over a few passes.
set places [dict create]
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
dict for {name pins} $beside {
    dict set places $name [pin_centroid $pins]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $beside [$inst getName]]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $places $name]} {
                    lappend points [dict get $places $name]
                } elseif {![dict exists $new_names $name]} {
                    lappend points [iterm_location $other]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            dict set places [$inst getName] [list $x $y]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
puts "patch: new cells by domain [fence_new_cells]"

# Only the new cells are legalized. Every start cell is held where it stands.
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $place 2]
    }
}

# A doctored case from tests/cases edits the placement ahead of the guard
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "patch: start cells moved: [join $moved {, }]"
}

# Wires come off every net of a new cell and every net that lost a pin
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set rewired 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "patch: wires taken off $rewired nets"

global_route -end_incremental
detailed_route -output_drc $route_dir/patch_drc.rpt -verbose 0
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $route_dir/patch_drc.rpt -verbose 0
}
puts [format "patch: router violations %d, antennas %d" [detailed_route_num_drvs] \
    [check_antennas -report_file $route_dir/patch.antenna.rpt]]

check_placement
write_db $route_dir/route.odb
write_def $route_dir/route.def
write_guides $route_dir/route.guide
