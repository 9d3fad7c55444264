# Placement: port buffers, repair and legalization

set start_db [file normalize [file dirname [info script]]/../build/flow/global_place.odb]
if {[info exists ::env(RESULTS_DIR)]} {
    set start_db $::env(RESULTS_DIR)/global_place.odb
}
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports

# Ports that buffer_ports leaves bare (outputs behind a dont_touch clamp,
# inputs held by case analysis in a mode) get their buffer here, clocks aside
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {hclk tck}} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered && [llength [$net getITerms]]} {
        set held {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} {
                [$iterm getInst] setDoNotTouch 0
                lappend held [$iterm getInst]
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -buffer_name port_buffer -net_name port_buffer
        foreach inst $held {
            $inst setDoNotTouch 1
        }
    }
}

# A part may hold its port buffers against repair. Setup repair on the
# 12-bank part took the buffer of trstn out and left three TAP flops on the
# port itself.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}
puts "place: [size_clamps] clamps sized up"
repair_design
puts "place: new cells by domain [place_new_cells]"
connect_supplies
detailed_placement

# Setup repair before the clock tree, with ideal clocks
estimate_parasitics -placement
repair_timing -setup
puts "place: new cells by domain [place_new_cells]"
connect_supplies
detailed_placement
check_placement
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $results/place.odb
write_def $results/place.def
