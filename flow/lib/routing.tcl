# Global routing settings and the hold repair of the tree and routing stages

# Capacity: Metal2 crowds the pins most, Metal3 next. The channels beside
# the macro columns carry more vertical wires than the stock reserve of
# Metal2 leaves room for, so less is held back than on a block of cells.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Detailed routing starts on at most this many global route markers, unless
# a part sets its own. About 1,600 in small spots beside the macro columns
# cleared in the router within a minute, while a route crowded over whole
# channels leaves ten thousand and more and stalls it.
if {![info exists route_overflow_limit]} {
    set route_overflow_limit 2000
}

proc route_globally {} {
    set report $::route_dir/congestion.rpt
    file delete $report
    global_route -guide_file $::route_dir/route.guide -congestion_report_file $report \
        -allow_congestion -verbose
}

proc overflow_markers {} {
    set report $::route_dir/congestion.rpt
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
    close $file
    return $count
}

# Hold with the guard band and a little more everywhere, and 0.1 ns beyond
# sign-off's reading at the SRAM inputs, whose hold needs it. The SRAM's
# margin is a clock uncertainty on the macro clock pins, over the
# constraints' 0.05 ns, taken off again after the repair.
set hold_margin [expr {$hold_guard_band + 0.03}]
set sram_hold_margin 0.1
proc repair_hold {} {
    set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::macro" *] \
        -filter "lib_pin_name == A_CLK"]
    if {![llength $macro_clocks]} {
        error "hold repair: no SRAM clock pins found"
    }
    set uncertainty [expr {0.05 + $::sram_hold_margin - $::hold_margin}]
    set_clock_uncertainty -hold $uncertainty $macro_clocks
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $macro_clocks
}
