# hclk insertion delay at every flop and macro clock pin at the slow corner

# Database, limit in ns and parasitics, from the environment
set root [file normalize [file dirname [info script]]/..]
set start_db $root/build/route/cts.odb
if {[info exists ::env(DB)]} {
    set start_db [file normalize $::env(DB)]
}
set limit 3.0
if {[info exists ::env(LIMIT)]} {
    set limit $::env(LIMIT)
}
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
set corners slow
set test_inputs_held 1
set ::clock_tree_built 1
source $root/flow/setup.tcl

# A doctored case from tests/cases edits the loaded design
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set_propagated_clock [all_clocks]
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    }
    default {
        error "insertion delay: PARASITICS is placement, global_route or extracted"
    }
}

# Active-edge arrival of each sink, by domain
set clock [lindex [get_clocks hclk] 0]
set rise [lindex [$clock waveform] 0]
set results {}
foreach pin [all_registers -rise_clock hclk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "insertion delay: $name has no arrival"
    }
    set domain [expr {[string match u_switched.* $name] ? "switched" : "always_on"}]
    set kind [expr {[string match */A_CLK $name] ? "macro" : "flop"}]
    lappend results [list [expr {$arrival - $rise}] $domain $kind $name]
}
foreach pin [all_registers -fall_clock hclk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set fall [lindex [$clock waveform] 1]
    set domain [expr {[string match u_switched.* $name] ? "switched" : "always_on"}]
    lappend results [list [expr {[get_property $pin arrival_max_fall] - $fall}] $domain flop $name]
}
if {![llength $results]} {
    error "insertion delay: no sinks of hclk found"
}

puts [format "%-10s %-6s %6s %8s %8s %8s" domain kind pins min_ns max_ns spread_ns]
foreach domain {always_on switched} {
    foreach kind {flop macro} {
        set times {}
        foreach result $results {
            if {[lindex $result 1] eq $domain && [lindex $result 2] eq $kind} {
                lappend times [lindex $result 0]
            }
        }
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "%-10s %-6s %6d %8.3f %8.3f %8.3f" $domain $kind [llength $times] $low $high [expr {$high - $low}]]
    }
}

set ranked [lsort -real -decreasing -index 0 $results]
puts "latest sinks:"
foreach result [lrange $ranked 0 4] {
    puts [format "  %.3f ns %s" [lindex $result 0] [lindex $result 3]]
}

# Worst transition on each clock's tree, from its port through buffers,
# inverters and clock gates to the sinks. It is reported, not judged here.
set clock_cells {}
foreach port {hclk tck} {
    set worst 0.0
    set worst_pin $port
    set front [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [$inst getName]/[[$iterm getMTerm] getName]
                set pin [get_pins -quiet [regsub -all {[][]} $name {\\&}]]
                if {[llength $pin]} {
                    set slew [get_property $pin slew_max]
                    if {$slew > $worst} {
                        set worst $slew
                        set worst_pin $name
                    }
                }
                if {![$iterm isInputSignal]} continue
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    puts [format "clock transition: %s worst %.3f ns at %s, %d tree cells" $port $worst $worst_pin [dict size $seen]]
    foreach inst [dict keys $seen] {
        dict set clock_cells [$inst getName] 1
    }
}

# Worst transition on every other pin
set worst 0.0
set worst_pin ""
foreach pin [get_pins *] {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_cells $cell] || [get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
}
puts [format "data transition: worst %.3f ns at %s" $worst $worst_pin]

set late {}
foreach result $ranked {
    if {[lindex $result 0] > $limit} {
        lappend late $result
    }
}
foreach result [lrange $late 0 19] {
    puts [format "insertion delay: %s at %.3f ns, over the limit of %.3f ns" [lindex $result 3] [lindex $result 0] $limit]
}
if {[llength $late]} {
    puts "insertion delay: FAIL, [llength $late] of [llength $results] sinks over $limit ns"
    exit 1
}
puts [format "insertion delay: PASS, %d sinks, latest %.3f ns, limit %.3f ns" \
    [llength $results] [lindex $ranked 0 0] $limit]
