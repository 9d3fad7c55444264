# ECO 2 on the routed layout of the 150 MHz part: the overrun interrupt and ID
# revision 0x02, wired from spare cells alone

set root [file normalize [file dirname [info script]]/../..]
set route_dir $::env(ROUTE_DIR)
file mkdir $route_dir
set start_db $root/build/grade150/route/final.odb
if {[info exists ::env(START_DB)]} {
    set start_db $::env(START_DB)
}
set ::clock_tree_built 1
source $root/flow/setup.tcl
set_propagated_clock [all_clocks]

# Start cells and their places, masters and connections
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
}
set start_fill {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend start_fill [$inst getName]
    }
}

# Queries, each of which stops the patch on an object that is not there
proc must {object what} {
    if {$object eq "NULL"} {
        error "patch: no $what"
    }
    return $object
}

proc find_inst {name} {
    must [$::block findInst $name] "cell $name"
}

proc find_net {name} {
    must [$::block findNet $name] "net $name"
}

proc pin_net {inst pin} {
    must [[$inst findITerm $pin] getNet] "net on [$inst getName]/$pin"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_always_on {inst} {
    expr {[$inst getGroup] ne [$::block findGroup PD_SW]}
}

# Nets that the start netlist computes, found by function before this stage
set tapped [dict create]
set table [open $::env(ECO2_NETS)]
foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] name net
    dict lappend tapped $name [find_net $net]
}
close $table

# The register bits that the change joins
set log_gate [find_inst u_control_registers.u_log_gate.u_cell]
set log_30 [find_inst {u_control_registers.ecc_log[30]$_DFF_PN0_}]
set irq [find_inst {u_control_registers.irq$_DFF_PN0_}]
set status_bits {}
set enable_bits {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend status_bits [find_inst "u_control_registers.irq_status\[$bit\]\$_DFF_PN0_"]
    lappend enable_bits [find_inst "u_control_registers.irq_enable\[$bit\]\$_DFFE_PN0P_"]
}
foreach bit {0 1 9} {
    set read_bit($bit) [find_inst "u_reg_port.hrdata\[$bit\]\$_DFF_PN0_"]
}

# Spare groups: each cell carries the spare property and its group's name
# before the last underscore. A group is free while every input of its
# gates sits on its tie nets and no output drives a net.
set groups [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbBoolProperty_find $inst spare]
    if {$property eq "NULL" || ![$property getValue]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
    regexp {^(.*)_(inv_[01]|buf|nand2|nor2|and2|or2|mux2|xor2|flop)$} [$inst getName] -> group kind
    dict set groups $group $kind $inst
}

proc group_free {group} {
    foreach inst [dict values [dict get $::groups $group]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                return 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match *_tie_lo_* [$net getName]])} {
                return 0
            }
        }
    }
    return 1
}

proc group_centre {group} {
    set xs {}
    set ys {}
    foreach inst [dict values [dict get $::groups $group]] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [lindex $ys 0]
}

# The nearest free group of the domain of the cells that the role joins
set taken {}
set roles [dict create]
proc take_group {role anchors} {
    set always_on [is_always_on [lindex $anchors 0]]
    set xs 0
    set ys 0
    foreach inst $anchors {
        if {[is_always_on $inst] != $always_on} {
            error "patch: $role joins cells of both domains"
        }
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
    }
    set point [list [expr {$xs / [llength $anchors]}] [expr {$ys / [llength $anchors]}]]
    set best ""
    foreach group [dict keys $::groups] {
        if {$group in $::taken || ![group_free $group]} continue
        set first [lindex [dict values [dict get $::groups $group]] 0]
        if {[is_always_on $first] != $always_on} continue
        set reach [distance $point [group_centre $group]]
        if {$best eq "" || $reach < $best_reach} {
            set best $group
            set best_reach $reach
        }
    }
    if {[info exists ::forced_group($role)]} {
        set best $::forced_group($role)
        set best_reach [distance $point [group_centre $best]]
    }
    if {$best eq ""} {
        error "patch: no free spare group for $role"
    }
    lappend ::taken $best
    dict set ::roles $role [list $best $point $always_on]
    puts [format "patch: %s takes %s, %.1f um from its logic" $role $best [expr {$best_reach / double($::dbu)}]]
    return $best
}

# Of equal nets, the one whose driver is nearest to a point and that has
# room for one more load
proc nearest_of {nets point} {
    set best ""
    foreach net [lsort -unique $nets] {
        if {[load_count $net] >= $::max_fanout} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set where [list [$box xMin] [$box yMin]]
        } else {
            set where [centre [$driver getInst]]
        }
        set reach [distance $point $where]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "patch: every candidate net is at the fanout limit: [lmap net [lsort -unique $nets] {
            list [$net getName] [load_count $net]
        }]"
    }
    return $best
}

proc nearest_net {name point} {
    nearest_of [dict get $::tapped $name] $point
}

# Connections. A spare's pin leaves its tie net for the given net, and each
# changed net is noted for the router.
set max_fanout 8
set changed [dict create]
proc note {net} {
    dict set ::changed [$net getName] 1
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note $old
    }
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    note $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco2_$name]
    note $net
    return $net
}

# A spare gate of a group, with inputs and an output net
proc use {group kind inputs output} {
    set inst [dict get $::groups $group $kind]
    foreach {pin net} $inputs {
        connect [$inst findITerm $pin] $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            connect $iterm $output
        }
    }
    lappend ::used $inst
    return $inst
}
set used {}

# Hooks of the self-tests, which can force a group on a role
if {[info exists ::env(CASE)]} {
    set case_stage choose
    source $::env(CASE)
}

# Groups, in the order of their roles. The set term stands by the log's bit
# 30, and the word select by the register port's decoders, since the gates
# that drive those nets are too weak for a long wire.
set rise_group [take_group rise [list $log_30 $log_gate]]
set decoders [lmap net [concat [dict get $tapped word_irq_status] [dict get $tapped word_irq_enable]] {
    [$net getFirstOutput] getInst
}]
set select_group [take_group select $decoders]
set select_point [lindex [dict get $roles select] 1]
set overrun_group [take_group overrun $status_bits]
set enable_group [take_group enable $enable_bits]
set enable_point [lindex [dict get $roles enable] 1]
set interrupt_group [take_group interrupt [list $irq $read_bit(9)]]
set revision_group [take_group revision [list $read_bit(0) $read_bit(1)]]

set overrun [new_net overrun]
set overrun_enable [new_net overrun_enable]
set keep_n [new_net overrun_keep_n]

# Overrun: set where ECC_LOG[30] rises, that is with the log clock
# enabled, the next bit 1 and the present bit 0
set rise_n [new_net log_rise_n]
use $rise_group nand2 [list A [pin_net $log_gate GATE] B [pin_net $log_30 D]] $rise_n
set overrun_set [new_net overrun_set]
use $rise_group nor2 [list A [pin_net $log_30 Q] B $rise_n] $overrun_set
set kept [new_net overrun_kept]
use $overrun_group and2 [list A $overrun B $keep_n] $kept
set overrun_next [new_net overrun_next]
use $overrun_group or2 [list A $overrun_set B $kept] $overrun_next

# Clear by a write of 1 to IRQ_STATUS[9], and IRQ_ENABLE[9]
set write_data [nearest_net write_data_9 $enable_point]
use $enable_group nand2 [list A [nearest_net write_irq_status $enable_point] B $write_data] $keep_n
set enable_next [new_net overrun_enable_next]
use $enable_group mux2 [list S [nearest_net write_irq_enable $enable_point] A0 $overrun_enable A1 $write_data] \
    $enable_next
set request [new_net overrun_request]
use $enable_group and2 [list A $overrun B $overrun_enable] $request

# reg_irq and the read data of bit 9. The word select stands by the
# decoders, whose gates are too weak for the long way to the read data. For
# words 3 and 4 the old bit 9 is 0, so the xor passes the new bit unchanged.
set irq_next [new_net irq_next]
use $interrupt_group or2 [list A [pin_net $irq D] B $request] $irq_next
connect [$irq findITerm D] $irq_next
set read_enable [new_net read_overrun_enable]
use $select_group and2 [list A [nearest_net word_irq_enable $select_point] B $overrun_enable] $read_enable
set read_overrun [new_net read_overrun]
use $select_group mux2 [list S [nearest_net word_irq_status $select_point] A0 $read_enable A1 $overrun] \
    $read_overrun
set read_9 [new_net read_data_9]
use $interrupt_group xor2 [list A [pin_net $read_bit(9) D] B $read_overrun] $read_9
connect [$read_bit(9) findITerm D] $read_9

# ID[1:0] from 01 to 10: for word 0 the old bit 0 is 1 and bit 1 is 0. The
# decode of word 0 reaches the read data through the select group's buffer.
set word_id [new_net word_id]
use $select_group buf [list A [nearest_net word_id $select_point]] $word_id
set read_0 [new_net read_data_0]
use $revision_group xor2 [list A [pin_net $read_bit(0) D] B $word_id] $read_0
connect [$read_bit(0) findITerm D] $read_0
set read_1 [new_net read_data_1]
use $revision_group or2 [list A [pin_net $read_bit(1) D] B $word_id] $read_1
connect [$read_bit(1) findITerm D] $read_1

# Registers. Every leaf of the tree already drives the library's fanout
# limit of eight, so each spare flop takes its group's buffer as a leaf of
# its own, on the branch that feeds the leaf of its neighbouring bits.
# Reset and scan enable come from the nearest nets of the register block's
# flops that have room for one more load.
set block_flops {}
foreach inst [$block getInsts] {
    if {[string match u_control_registers.* [$inst getName]] && [[$inst getMaster] isSequential] &&
            [$inst findITerm RESET_B] ne "NULL"} {
        lappend block_flops $inst
    }
}

proc add_register {group neighbours q next} {
    set point [group_centre $group]
    set branches {}
    set resets {}
    set enables {}
    foreach inst $neighbours {
        set leaf [[[pin_net $inst CLK] getFirstOutput] getInst]
        lappend branches [pin_net $leaf A]
    }
    foreach inst $::block_flops {
        lappend resets [pin_net $inst RESET_B]
        lappend enables [pin_net $inst SCE]
    }
    set clock [new_net [string map {eco2_ ""} [$q getName]]_clock]
    use $group buf [list A [nearest_of $branches $point]] $clock
    set flop [use $group flop [list CLK $clock D $next RESET_B [nearest_of $resets $point] \
        SCE [nearest_of $enables $point]] $q]
    return $flop
}

set overrun_flop [add_register $overrun_group $status_bits $overrun $overrun_next]
set enable_flop [add_register $enable_group $enable_bits $overrun_enable $enable_next]

# Scan: each new flop goes at the end of the always-on hclk chain whose last
# flop is nearest. The way out of a chain often shares its first buffers with
# the logic that the last flop feeds, so the flop goes in where the way out
# leaves the last net that has other loads: it takes its scan input from that
# net, and the cell on it that leads to the port takes the new flop's output.
# The group's inverter pair drives the long way back.
proc single_input {inst port} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "patch: [$inst getName] on the way to [$port getName] is not a buffer"
    }
    return [lindex $inputs 0]
}

proc driver_of {net port} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "patch: nothing drives [$net getName] on the way to [$port getName]"
    }
    return [$driver getInst]
}

proc chain_end {port} {
    set inst [driver_of [$port getNet] $port]
    if {[[$inst getMaster] isSequential]} {
        error "patch: [$port getName] has no cell on its way out"
    }
    while {1} {
        set entry [single_input $inst $port]
        set net [$entry getNet]
        set driver [driver_of $net $port]
        if {[load_count $net] > 1 || [[$driver getMaster] isSequential]} break
        set inst $driver
    }
    set last $driver
    while {![[$last getMaster] isSequential]} {
        set last [driver_of [[single_input $last $port] getNet] $port]
    }
    return [list $last $net $entry]
}

proc stitch {group flop q} {
    set best ""
    foreach index {0 1 2 3} {
        set port [$::block findBTerm "scan_out\[$index\]"]
        lassign [chain_end $port] last net next
        set reach [distance [centre $flop] [centre $last]]
        if {$best eq "" || $reach < $best_reach} {
            set best [list $index $last $net $next]
            set best_reach $reach
        }
    }
    lassign $best index last net next
    connect [$flop findITerm SCD] $net
    set between [new_net [string map {eco2_ ""} [$q getName]]_scan_n]
    use $group inv_0 [list A $q] $between
    set out [new_net [string map {eco2_ ""} [$q getName]]_scan]
    use $group inv_1 [list A $between] $out
    connect $next $out
    puts [format "patch: %s joins scan chain %d after %s, %.1f um away" [$flop getName] $index \
        [$last getName] [expr {$best_reach / double($::dbu)}]]
}

stitch $overrun_group $overrun_flop $overrun
stitch $enable_group $enable_flop $overrun_enable

if {[info exists ::env(CASE)]} {
    set case_stage patched
    source $::env(CASE)
}

# Guards: the patch is a change of wires alone
set problems {}
set now [dict create]
foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set added [lmap name [dict keys $now] {expr {[dict exists $start_cells $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $now $name] ? [continue] : $name}}]
set resized {}
set moved {}
foreach name [dict keys $start_cells] {
    if {![dict exists $now $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    lassign [dict get $now $name] now_master now_x now_y now_orient
    if {$master ne $now_master} {
        lappend resized $name
    }
    if {$x != $now_x || $y != $now_y || $orient ne $now_orient} {
        lappend moved $name
    }
}
# Fill is named apart, since base layers hold it too
set fill_touched {}
foreach list {removed resized moved} {
    set cells {}
    foreach name [set $list] {
        if {$name in $start_fill} {
            lappend fill_touched $name
        } else {
            lappend cells $name
        }
    }
    set $list $cells
}
foreach list {added removed resized moved} {
    if {[llength [set $list]]} {
        lappend problems "cells $list: [join [set $list]]"
    }
}
if {[llength $fill_touched]} {
    lappend problems "fill touched: [join [lsort -unique $fill_touched]]"
}
set doubled {}
foreach name [dict keys $changed] {
    set net [find_net $name]
    set drivers [llength [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? 1 : [continue]}}]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers > 1} {
        lappend doubled $name
    }
}
if {[llength $doubled]} {
    lappend problems "nets with two drivers: [join $doubled]"
}
set other_supply {}
foreach role [dict keys $roles] {
    lassign [dict get $roles $role] group point always_on
    foreach inst [dict values [dict get $groups $group]] {
        if {[is_always_on $inst] != $always_on && $inst in $used} {
            lappend other_supply [$inst getName]
        }
    }
}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[is_always_on [$other getInst]] != [is_always_on $inst]} {
                    lappend other_supply "[$inst getName] on [$net getName]"
                }
            }
        }
    }
}
if {[llength $other_supply]} {
    lappend problems "spares of the other supply: [join [lsort -unique $other_supply]]"
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "Error: patch: $problem"
    }
    error "patch: [llength $problems] guard(s) failed"
}
puts "patch: [llength $used] spare cells used, no cell added, removed, moved or resized"

# Changed nets lose their wires, for the router
set names [lsort [dict keys $changed]]
set list [open $route_dir/changed_nets.txt w]
foreach name $names {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list $name
}
close $list
puts "patch: [llength $names] nets changed"

set list [open $route_dir/used_spares.txt w]
foreach inst [lsort -unique $used] {
    puts $list [$inst getName]
}
close $list

set table [open $route_dir/groups_used.tsv w]
puts $table "role\tgroup\tx_um\ty_um\tcells\tdistance_um"
foreach role [dict keys $roles] {
    lassign [dict get $roles $role] group point always_on
    lassign [group_centre $group] x y
    set cells [lmap inst $used {expr {[string match ${group}_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}}]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%s\t%.1f" $role $group [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [join $cells ,] [expr {[distance $point [list $x $y]] / double($dbu)}]]
}
close $table

write_db $route_dir/patch.odb
write_def $route_dir/patch.def
