# Scan chains, stitched by location after the first global placement

# Chains by domain and clock: 0 to 3 always-on on hclk, 4 to 6 switched on
# hclk, 7 the TAP's on tck. No chain crosses a clock or a supply.
set chains {aon_hclk {0 1 2 3} sw_hclk {4 5 6} aon_tck {7}}
set switched_group [$block findGroup PD_SW]
set scan_masters [dict values $scan_twin]
set members {}
set gate_depth {}
set falling {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[odb::dbBoolProperty_find $inst spare] ne "NULL"} continue
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    set domain aon
    if {[$inst getGroup] eq $switched_group} {
        set domain sw
    }
    if {![dict exists $chains ${domain}_$clock]} {
        error "scan: [$inst getName] is clocked by '$clock' in the $domain domain, which no chain takes"
    }
    set box [$inst getBBox]
    dict lappend members ${domain}_$clock \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inverted $inst]
    dict set gate_depth $inst [clock_gate_depth [$inst findITerm CLK]]
    dict set falling $inst $inverted
}

# The output net of a flop's Q, made if Q drives nothing yet
proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $q connect $net
    }
    return [$q getNet]
}

# Removes the tie cells and buffers that drove a net which now has no load
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            return
        }
        set next "NULL"
        if {[$inst findITerm A] ne "NULL"} {
            set next [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# A synchronizer's first stage never ends a chain, so that its output drives
# only the second stage
proc sync_first_stage {inst} {
    string match $::sync_first_stage_pattern [$inst getName]
}

# Each class is cut into vertical slices of equal count, one a chain, and each
# slice is walked in bands from the top, west to east and back. Flops on the
# falling edge lead the TAP chain so that no bit is lost in the shift.
set band [expr {40 * $dbu}]
dict for {class numbers} $chains {
    set flops [lsort -integer -index 0 [dict get $members $class]]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    set count [llength $numbers]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    foreach number $numbers {
        set slice [lrange $flops 0 [expr {$size - 1}]]
        set flops [lrange $flops $size end]
        set keyed {}
        foreach flop $slice {
            lassign $flop x y inverted inst
            set row [expr {-$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {!$inverted}] $row $along $inst]
        }
        set order {}
        foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
            lappend order [lindex $flop 3]
        }

        # Both ends of a chain are registers of the scan ports, whose clocks
        # must arrive near the other port registers. So each end is a flop
        # behind the fewest clock gates of its slice, and the chain ends on
        # the rising-edge one nearest the middle of its class, where the
        # tree's tap stands. A synchronizer's first stage never ends a chain.
        set fewest [tcl::mathfunc::min {*}[lmap flop $slice {dict get $gate_depth [lindex $flop 3]}]]
        set end ""
        foreach flop $slice {
            lassign $flop x y inverted inst
            if {$inverted || [sync_first_stage $inst] || [dict get $gate_depth $inst] > $fewest} continue
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$end eq "" || $distance < $end_distance} {
                set end $inst
                set end_distance $distance
            }
        }
        if {$end eq ""} {
            error "scan: chain $number has no flop that may end it"
        }
        set index [lsearch -exact $order $end]
        set order [concat [lreplace $order $index $index] [list $end]]
        foreach inst $order {
            if {[dict get $falling $inst] != [dict get $falling [lindex $order 0]]} break
            if {[dict get $gate_depth $inst] == $fewest} {
                set index [lsearch -exact $order $inst]
                set order [concat [list $inst] [lreplace $order $index $index]]
                break
            }
        }

        # Scan in, then flop to flop
        set scan_in [$block findBTerm "scan_in\[$number\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$number\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [q_net $inst]
        }

        # Scan out. A switched chain leaves through its clamp: the clamp's
        # input from the switched side takes the last Q in place of the tie.
        set scan_out [$block findBTerm "scan_out\[$number\]"]
        set clamp "NULL"
        set driver [[$scan_out getNet] getFirstOutput]
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            set group [$inst getGroup]
            if {$group ne "NULL" && [$group getName] eq "CLAMPS"} {
                set clamp $inst
                break
            }
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
        }
        if {$class eq "sw_hclk" && $clamp ne "NULL"} {
            foreach iterm [$clamp getITerms] {
                if {![$iterm isInputSignal]} continue
                set source [[$iterm getNet] getFirstOutput]
                if {$source eq "NULL" || [[$source getInst] getGroup] ne $switched_group} continue
                set old [$iterm getNet]
                $clamp setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $clamp setDoNotTouch 1
                remove_dead_drivers $old
                break
            }
        } else {
            if {$class eq "sw_hclk"} {
                puts "scan: chain $number has no clamp on its way out of the switched region"
            }
            set old [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $net
            remove_dead_drivers $old
        }
        puts "scan: chain $number ($class) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}
