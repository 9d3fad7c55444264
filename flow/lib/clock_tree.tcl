# Clock network queries, trunk buffers and fence membership of new cells

# Nets of the clock network below a net, walked through buffers, inverters
# and, unless told not to, the clock gates' CLK to GCLK. Returns a dict of net
# to the sinks (flop and macro clock pins, and gates not walked through) that
# it drives directly.
proc clock_network {top {through_gates 1}} {
    set front [list $top]
    set seen {}
    set nets {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            dict set nets $net {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output "NULL"
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
                } elseif {$through_gates && [string match sg13g2_*lgcp_* $master]
                          && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                }
                if {$output ne "NULL"} {
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } else {
                    dict lappend nets $net $iterm
                }
            }
        }
        set front $next
    }
    return $nets
}

# Centre of a list of instance pins, in database units
proc pin_centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A trunk of buffers from a point to a target, first along y and then along
# x, with a buffer at the start and then at most pitch apart. The buffers are
# put in ahead of the given load pins, and the first one drives the rest.
# Returns the buffers from the start on.
proc build_trunk {name loads from to pitch cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set segments [expr {max(1, int(ceil($length / ($pitch * $dbu))))}]
    set points {}
    for {set i $segments} {$i >= 0} {incr i -1} {
        set along [expr {$length * $i / double($segments)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    # From the far end back to the start, each new buffer driving the last
    set buffers {}
    set pins $loads
    set index $segments
    foreach point $points {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
            -buffer_name ${name}_$index -net_name ${name}_$index]
        set buffers [linsert $buffers 0 [[ord::get_db_block] findInst [get_full_name $buffer]]]
        set pins [list [get_full_name $buffer]/A]
        incr index -1
    }
    return $buffers
}

# Output net of an instance's single output pin
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# New cells join their domain, always-on cells that stand inside the switched
# fence are put just west of it and switched cells outside it just inside, so
# that legalization moves neither far. Supply pins follow.
proc fence_new_cells {} {
    set block [ord::get_db_block]
    set counts [place_new_cells]
    set switched [$block findGroup PD_SW]
    set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
    set strip [lindex [[$block findRegion CLAMPS] getBoundaries] 0]
    set moved_out 0
    set moved_in 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set inside [expr {[$box xMax] > [$fence xMin]}]
        set width [expr {[$box xMax] - [$box xMin]}]
        if {[$inst getGroup] eq $switched} {
            if {!$inside} {
                $inst setLocation [expr {[$fence xMin] + 2 * $width}] [$box yMin]
                incr moved_in
            }
        } elseif {[$inst getGroup] eq "NULL" && $inside} {
            $inst setLocation [expr {[$strip xMin] - 2 * $width}] [$box yMin]
            incr moved_out
        }
    }
    dict set counts moved_out $moved_out
    dict set counts moved_in $moved_in
    connect_supplies
    return $counts
}
