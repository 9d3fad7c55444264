# Distance from each placed logic cell to the nearest spare group of its own
# supply domain, between centres in a straight line and along x plus y. The
# stage stops if a cell has no such group within spare_reach_limit.
proc report_spare_reach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set switched [$block findGroup PD_SW]

    # Groups and their centres, by domain
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[odb::dbBoolProperty_find $inst spare] eq "NULL"} continue
        if {![regexp {^(.*spare_\d+)_} [$inst getName] -> name]} {
            error "spares: [$inst getName] names no group"
        }
        set box [$inst getBBox]
        dict lappend groups $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getGroup]]
    }
    set centres [dict create always_on {} switched {}]
    dict for {name boxes} $groups {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
        set domain [expr {[lindex $boxes 0 4] eq $switched ? "switched" : "always_on"}]
        dict lappend centres $domain [list [expr {($x0 + $x1) / 2}] [expr {([lindex $boxes 0 2] + [lindex $boxes 0 3]) / 2}]]
    }
    foreach domain {always_on switched} {
        if {![llength [dict get $centres $domain]]} {
            error "spares: no spare group in the $domain domain"
        }
    }

    set target [expr {$::spare_reach_target * $dbu}]
    set limit [expr {$::spare_reach_limit * $dbu}]
    set far {}
    foreach domain {always_on switched} {
        set cells 0
        set within [dict create straight 0 manhattan 0]
        set farthest [dict create straight 0 manhattan 0]
        set farthest_cell [dict create straight "" manhattan ""]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [odb::dbBoolProperty_find $inst spare] ne "NULL"} continue
            if {($domain eq "switched") != ([$inst getGroup] eq $switched)} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set nearest [dict create straight 1e18 manhattan 1e18]
            foreach centre [dict get $centres $domain] {
                set dx [expr {abs($x - [lindex $centre 0])}]
                set dy [expr {abs($y - [lindex $centre 1])}]
                dict set nearest straight [expr {min([dict get $nearest straight], hypot($dx, $dy))}]
                dict set nearest manhattan [expr {min([dict get $nearest manhattan], $dx + $dy)}]
            }
            incr cells
            foreach metric {straight manhattan} {
                if {[dict get $nearest $metric] <= $target} {
                    dict incr within $metric
                }
                if {[dict get $nearest $metric] > [dict get $farthest $metric]} {
                    dict set farthest $metric [dict get $nearest $metric]
                    dict set farthest_cell $metric [$inst getName]
                }
            }
            set metric straight
            if {[info exists ::spare_reach_metric]} {
                set metric $::spare_reach_metric
            }
            if {[dict get $nearest $metric] > $limit} {
                lappend far [$inst getName]
            }
        }
        if {!$cells} {
            error "spares: no placed logic cell in the $domain domain"
        }
        foreach metric {straight manhattan} {
            puts [format "spares: %s, %d groups, %d logic cells, %.1f%% within %.0f um of a group (%s), farthest %.0f um (%s)" \
                $domain [llength [dict get $centres $domain]] $cells [expr {100.0 * [dict get $within $metric] / $cells}] \
                $::spare_reach_target [expr {$metric eq "straight" ? "straight line" : "along x plus y"}] \
                [expr {[dict get $farthest $metric] / $dbu}] [dict get $farthest_cell $metric]]
        }
    }
    if {[llength $far]} {
        error "spares: [llength $far] logic cells have no spare group of their domain within $::spare_reach_limit um, such as [lindex $far 0]"
    }
}
