# Port timing shared by the model writer and the read-backs

# A session must hold exactly one corner, so that a view never takes the
# delays of another. The macro's fast corner is characterized at -55 C.
proc check_one_corner {corner} {
    if {[llength [sta::scenes]] != 1} {
        error "the session holds the scenes [sta::scenes], not one corner"
    }
    foreach library [get_libs *] {
        set file [file tail [get_property $library filename]]
        if {[string first $corner $file] < 0 && [string first [string map {m40C m55C} $corner] $file] < 0} {
            error "library [get_name $library] ($file) is not of the corner $corner"
        }
    }
    puts "one corner: $corner, libraries [lsort [lmap library [get_libs *] { get_name $library }]]"
}

# Clock points
# The models are tabled over the edge at the clock ports. The slowest point
# is the constraints' transition limit as an ideal edge, and the others are
# board drivers from the weakest up. The constraints' own driver comes last,
# so that a session ends as the constraints stand.
set clock_points {limit sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# The self-tests need the constraints' own point alone.
if {[info exists ::env(HANDOFF_CLOCK_POINTS)]} {
    set clock_points $::env(HANDOFF_CLOCK_POINTS)
}

# Data points
# The models of a new part are also tabled over the edge at the data inputs.
# The timer cannot take a driving cell off a port again, so each data point
# other than the constraints' own driver (sdc) is timed in a session of its
# own, which names it in HANDOFF_DATA_POINT.
set data_points {}
if {[info exists ::env(HANDOFF_DATA_POINTS)]} {
    set data_points $::env(HANDOFF_DATA_POINTS)
}
set data_point sdc
if {[info exists ::env(HANDOFF_DATA_POINT)] && $::env(HANDOFF_DATA_POINT) ne ""} {
    set data_point $::env(HANDOFF_DATA_POINT)
    if {$data_point ni $data_points} {
        error "the data point $data_point is not one of HANDOFF_DATA_POINTS ($data_points)"
    }
}

# Asserted reset input whose asserting edge the models carry (HANDOFF_ASSERTION),
# and its max-delay bound, which write_free_clocks reads from the constraints
set asserted ""
if {[info exists ::env(HANDOFF_ASSERTION)]} {
    set asserted $::env(HANDOFF_ASSERTION)
}
set assertion_bound ""

# Copy of a hand-off SDC without the clock ports' driving cells, which each
# clock point sets instead, and without the lines that the filter matches.
# At a data point of its own, the data inputs' driving cells go too.
# Returns the transition limit of the constraints.
proc write_free_clocks {source target {drop ""}} {
    set in [open $source]
    set out [open $target w]
    set limit ""
    set drivers {}
    set data_drivers {}
    foreach line [split [read $in] \n] {
        if {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(hclk|tck)\}\]$} $line -> cell]} {
            lappend drivers $cell
            continue
        }
        if {$::data_point ne "sdc" && [regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{[^\}]+\}\]$} $line -> cell]} {
            lappend data_drivers $cell
            continue
        }
        if {$drop ne "" && [string match $drop $line]} continue
        regexp {^set_max_transition (\S+) \[current_design\]$} $line -> limit
        if {$::asserted ne "" && [string first " -to " $line] < 0 && [string first "\[get_ports \{$::asserted\}\]" $line] > 0} {
            regexp {^set_max_delay (?:-ignore_clock_latency )?-(?:fall_)?from .* (\S+)$} $line -> ::assertion_bound
        }
        puts $out $line
    }
    close $in
    close $out
    if {$limit eq ""} {
        error "$source has no transition limit on the design"
    }
    if {[lsort -unique $drivers] ne [lindex $::clock_points end] || [llength $drivers] != 2} {
        error "the clock drivers of $source ($drivers) are not the last clock point, [lindex $::clock_points end]"
    }
    if {$::data_point ne "sdc" && [llength [lsort -unique $data_drivers]] != 1} {
        error "the data inputs of $source have the drivers [lsort -unique $data_drivers], not one"
    }
    # Constraints that time the input by clock checks alone leave its assertion
    # unbounded, and the models then carry no arc for it.
    if {$::asserted ne "" && $::assertion_bound eq ""} {
        puts "assertion: $source has no max-delay bound of its own from $::asserted, no assertion arc"
        set ::asserted ""
    }
    return $limit
}

proc data_ports {} {
    get_ports [lmap object [get_ports -filter "direction == input" *] {
        if {[get_name $object] in {hclk tck VDD VDD_SW VSS}} continue
        get_name $object
    }]
}

# Inputs read at the port
# A search from one port costs the netlist about 0.1 s, and all inputs at one
# clock point about 45 s. The timer keeps the worst slack of every path
# through each port pin, which is that of the port's arcs wherever all its
# paths end on registers of one clock. At a data point of its own the
# netlist's session reads such ports at the pin and searches the others: those
# that the constraints' own point shows with more than one capture clock or
# with no timed path, and those that reach an output.
set pin_read {}
proc read_at_pins {figures_file} {
    set clocks {}
    set in [open $figures_file]
    foreach line [split [read $in] \n] {
        lassign $line state point port direction edge delay clock
        if {$direction eq "input" && ![dict exists $clocks $port $clock]} {
            dict set clocks $port $clock 1
        }
    }
    close $in
    set ::pin_read {}
    dict for {port seen} $clocks {
        if {[dict size $seen] != 1} continue
        set outputs [lmap pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs all] {
            if {[string first / [get_full_name $pin]] >= 0} continue
            get_full_name $pin
        }]
        if {[llength $outputs] == 0} {
            dict set ::pin_read $port [dict keys $seen]
        }
    }
    puts "data point: [dict size $::pin_read] inputs read at the port, the others searched"
}

# Port line and figures of an input from its pin's slacks, as time_ports gives them
proc pin_slacks {port figures state point clock} {
    set slacks {}
    foreach delay {max min} {
        foreach edge {rise fall} {
            set slack [get_property [get_ports $port] slack_${delay}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend slacks none
                continue
            }
            lappend slacks [format %.6f $slack]
            puts $figures [format "%s %s %s input %s %s %s slack %.6f" $state $point $port $edge $delay $clock $slack]
        }
    }
    return "$port input [join $slacks { }]"
}

proc set_data_point {point limit} {
    if {$point eq "limit"} {
        set_input_transition $limit [data_ports]
    } elseif {$point ne "sdc"} {
        set_driving_cell -lib_cell $point -pin X -input_transition_rise 0 -input_transition_fall 0 [data_ports]
    }
}

# Assertion
# The timer puts no check on the asserting edge of a reset at the reset pins,
# and times it only where it ends on a pin that nothing follows. Its latest
# arrival at any endpoint that the releasing edge reaches is counted against
# the input's max-delay bound instead. On a model's top that endpoint is the
# model's pin, which gives the slack of an arc of zero.
proc assertion_slack {} {
    # Reading an arrival can free the paths of the search, so the endpoints are named first.
    set endpoints [lmap path [find_timing_paths -rise_from [get_ports $::asserted] -path_delay max \
                                  -group_path_count 10000 -endpoint_path_count 1] {
        sta::get_full_name [get_property $path endpoint]
    }]
    set latest ""
    set where ""
    foreach name $endpoints {
        set arrival [get_property [get_pins $name] arrival_max_fall]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
            set where $name
        }
    }
    if {$latest eq ""} {
        error "no arrival of the asserting edge of $::asserted"
    }
    return [list [expr {$::assertion_bound - $latest}] $where]
}

proc set_clock_point {point limit} {
    set clocks [get_ports {hclk tck}]
    if {$point eq "limit"} {
        set_input_transition $limit $clocks
    } else {
        # A driving cell takes precedence over the ideal edge of the point before.
        set_driving_cell -lib_cell $point -pin X -input_transition_rise 0 -input_transition_fall 0 $clocks
    }
}

# Worst setup and hold slack at every port, for a rising and a falling edge
# at the port (ns, "none" where no path is timed), one port a line. With a
# figures channel, each arc's figure also goes there: the worst slack from an
# input into the registers of each capture clock, and the arrival at an
# output for each launch clock (its timer group, "path_delay" under
# set_max_delay alone), labelled with the outputs' load.
proc time_ports {inputs {figures ""} {state ""} {point ""} {load ""} {outputs 1}} {
    set lines {}
    foreach port [lsort [lmap object [get_ports *] { get_name $object }]] {
        if {$port in {hclk tck VDD VDD_SW VSS}} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$direction eq "input" && !$inputs} continue
        if {$direction eq "output" && !$outputs} continue
        if {[dict exists $::pin_read $port]} {
            lappend lines [pin_slacks $port $figures $state $point [dict get $::pin_read $port]]
            continue
        }
        set side [expr {$direction eq "input" ? "from" : "to"}]
        set worst {}
        foreach edge {rise fall} {
            # A search frees the paths of the one before, so its figures are read at once.
            set clocks {}
            foreach path [find_timing_paths -${edge}_$side $object -path_delay min_max -group_path_count 200 \
                              -endpoint_path_count 1] {
                set delay [$path min_max]
                set slack [get_property $path slack]
                dict lappend worst $delay,$edge $slack
                # Only paths into registers belong to an input's constraint arcs. A path to
                # an output belongs to that output's arcs, and can hide them here.
                if {$direction ne "input" || [string first / [sta::get_full_name [get_property $path endpoint]]] < 0} continue
                # Paths under set_max_delay alone end on no clock.
                set clock [get_property $path endpoint_clock]
                set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
                if {![dict exists $clocks $delay,$clock] || $slack < [dict get $clocks $delay,$clock]} {
                    dict set clocks $delay,$clock $slack
                }
            }
            if {$figures eq ""} continue
            dict for {key slack} $clocks {
                lassign [split $key ,] delay clock
                puts $figures [format "%s %s %s input %s %s %s slack %.6f" $state $point $port $edge $delay $clock $slack]
            }
            if {$direction eq "output"} {
                foreach delay {max min} {
                    write_output_arrivals $figures $state $point $port $edge $delay $load
                }
            }
        }
        set slacks {}
        foreach delay {max min} {
            foreach edge {rise fall} {
                if {[dict exists $worst $delay,$edge]} {
                    lappend slacks [format %.6f [tcl::mathfunc::min {*}[dict get $worst $delay,$edge]]]
                } else {
                    lappend slacks none
                }
            }
        }
        lappend lines "$port $direction [join $slacks { }]"
    }
    return $lines
}

proc write_output_arrivals {figures state point port edge delay load} {
    sta::redirect_string_begin
    report_checks -${edge}_to [get_ports $port] -path_delay $delay -format end -digits 6
    set report [sta::redirect_string_end]
    set clock ""
    set found 0
    foreach line [split $report \n] {
        if {[regexp {group (.+)$} $line -> group]} {
            set clock [string map {{ } _} $group]
        }
        if {[string first "$port (output) " $line] == 0} {
            puts $figures "$state $point $port output $edge $delay $clock arrival@$load [lindex $line 3]"
            incr found
        }
    }
    if {!$found && [string match "*$port (output)*" $report]} {
        error "unparsed end line for $port: $report"
    }
}

proc write_port_slacks {file {lines ""}} {
    if {$lines eq ""} {
        set lines [time_ports 1]
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}

# Slew that the board's driving cell gives at each input, rise and fall
proc write_input_slews {file} {
    set out [open $file w]
    foreach object [get_ports -filter "direction == input" *] {
        set port [get_name $object]
        if {$port in {VDD VDD_SW VSS}} continue
        puts $out [format "%s %.5f %.5f" $port [get_property $object slew_max_rise] [get_property $object slew_max_fall]]
    }
    close $out
}

# Port slacks and arc figures at each clock point, the port slacks as lines
# "LOAD POINT PORT DIRECTION ..." in points_file. Returns the port slacks of the
# last point. The timer follows a changed clock driver or edge (the same
# figures as a session of its own, to 3 fs), but not always a changed output
# load, so each load is set in a session of its own before the first timing.
# At a data point of its own a session times the inputs alone, and a point is
# named CLOCK/DATA.
proc time_clock_points {limit inputs points_file figures_file state load} {
    set points [open $points_file w]
    set figures [open $figures_file w]
    set_data_point $::data_point $limit
    if {$state eq "plain" && [llength $::data_points]} {
        # Edge at the model's data pins, where the tables are looked up
        foreach object [data_ports] {
            set port [get_name $object]
            set pin [get_pins u_block/$port]
            foreach edge {rise fall} {
                puts $figures [format "plain %s %s data %s max %s slew %.7f" $::data_point $port $edge $port \
                    [get_property $pin slew_max_$edge]]
            }
        }
    }
    foreach clock_point $::clock_points {
        set_clock_point $clock_point $limit
        set point $clock_point
        if {$::data_point ne "sdc"} {
            set point $clock_point/$::data_point
        }
        set lines [time_ports $inputs $figures $state $point $load [expr {$::data_point eq "sdc"}]]
        set point_lines $lines
        if {$::asserted ne "" && $inputs && $state ne "final"} {
            lassign [assertion_slack] assertion where
            puts $figures [format "%s %s %s input fall max assertion slack %.6f" $state $point $::asserted $assertion]
            puts "assertion: $state $point $::asserted [format %.6f $assertion] ns at $where"
            if {$state eq "derated"} {
                # The models carry the asserting edge, so the netlist's figure for it
                # is the worse of the timer's own path and the assertion.
                set point_lines [lmap line $lines {
                    if {[lindex $line 0] eq $::asserted} {
                        set timed [lindex $line 3]
                        if {$timed eq "none" || $assertion < $timed} {
                            lset line 3 [format %.6f $assertion]
                        }
                    }
                    set line
                }]
            }
        }
        foreach line $point_lines {
            puts $points "$load $point $line"
        }
        if {$state eq "plain"} {
            # Edge at the model's clock pins, where the tables are looked up
            foreach clock {hclk tck} {
                set pin [get_pins u_block/$clock]
                foreach edge {rise fall} {
                    puts $figures [format "plain %s %s clock %s max %s slew %.7f" $clock_point $clock $edge $clock \
                        [get_property $pin slew_max_$edge]]
                }
            }
        }
    }
    close $figures
    close $points
    return $lines
}
