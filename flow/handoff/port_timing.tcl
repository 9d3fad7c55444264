# Port timing shared by the model writer and the read-backs

# Worst setup and hold slack of the paths from each input and to each
# output, for a rising and a falling edge at the port, one port a line (ns,
# "none" where no path is timed)
proc write_port_slacks {file} {
    set out [open $file w]
    set names [lsort [lmap object [get_ports *] { get_name $object }]]
    foreach port $names {
        if {$port in {hclk tck VDD VDD_SW VSS}} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        set side [expr {$direction eq "input" ? "from" : "to"}]
        set figures {}
        foreach delay {max min} {
            foreach edge {rise fall} {
                set worst {}
                # A search frees the paths of the one before, so its slacks are read at once.
                foreach path [find_timing_paths -${edge}_$side $object -path_delay $delay] {
                    lappend worst [get_property $path slack]
                }
                lappend figures [expr {[llength $worst] ? [format %.6f [tcl::mathfunc::min {*}$worst]] : "none"}]
            }
        }
        puts $out "$port $direction [join $figures { }]"
    }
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

# Each arc's figure: the worst slack at an input for each data edge and
# capture clock, and the arrival at an output for each edge and clock (its
# timer group, "path_delay" under set_max_delay alone), labelled with the
# outputs' load. The timer does not always follow a load changed after its
# first timing, so each load is set in a session of its own before that.
proc write_arc_figures {state file load inputs} {
    set out [open $file w]
    foreach object [get_ports *] {
        set port [get_name $object]
        if {$port in {hclk tck VDD VDD_SW VSS}} continue
        set direction [get_property $object direction]
        foreach edge {rise fall} {
            foreach delay {max min} {
                if {$direction eq "input"} {
                    if {!$inputs} continue
                    # Only paths into registers belong to the input's constraint arcs. A path
                    # to an output belongs to that output's arcs, and can hide them here.
                    foreach path [find_timing_paths -${edge}_from $object -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
                        if {[string first / [sta::get_full_name [get_property $path endpoint]]] < 0} continue
                        # Paths under set_max_delay alone end on no clock.
                        set clock [get_property $path endpoint_clock]
                        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
                        puts $out [format "%s %s input %s %s %s slack %.6f" $state $port $edge $delay $clock [get_property $path slack]]
                    }
                    continue
                }
                sta::redirect_string_begin
                report_checks -${edge}_to $object -path_delay $delay -format end -digits 6
                set report [sta::redirect_string_end]
                set clock ""
                set found 0
                foreach line [split $report \n] {
                    if {[regexp {group (.+)$} $line -> group]} {
                        set clock [string map {{ } _} $group]
                    }
                    if {[string first "$port (output) " $line] == 0} {
                        puts $out "$state $port output $edge $delay $clock arrival@$load [lindex $line 3]"
                        incr found
                    }
                }
                if {!$found && [string match "*$port (output)*" $report]} {
                    error "unparsed end line for $port: $report"
                }
            }
        }
    }
    close $out
}
