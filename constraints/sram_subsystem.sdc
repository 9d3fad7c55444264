# sram_subsystem constraints, shared by the modes func, standby and shift of
# each speed grade. Each mode's file sets the mode, the grade's hclk period and
# its port budgets, and sources this one.

if {![info exists mode] || $mode ni {func standby shift}} {
    error "set mode to func, standby or shift before sourcing this file"
}
foreach setting {functional_period ahb_budget register_budget fuse_budget reset_budget idle_budget} {
    if {![info exists $setting]} {
        error "set $setting in the mode's file before sourcing this file"
    }
}

# The layout flow sets TEST_INPUTS_FREE, so that scan_en gets a buffer tree and
# shift paths get hold repair. Sign-off holds scan_en by mode. test_mode is
# held in every run, since it stands still through each mode, and a free
# test_mode would time its path through the clamps to scan_out at the
# functional period.
set test_inputs_free [expr {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE)}]

# Clocks
set hclk_period $functional_period
if {$mode eq "shift"} {
    set hclk_period 50.0
}
set tck_period 50.0
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board side
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Electrical limits. Every edge is held to a tenth of the functional period
# (0.75 ns at 133 MHz), well inside the kit's limits, because a slower edge
# into a flop adds to its setup time and leaves the chip no margin. The SRAM
# pins keep their own, tighter limits.
set_max_transition [expr {$functional_period / 10.0}] [current_design]

# SRAM read data is held to the kit's limit of 64 fF here, because the flow
# platform's Liberty states it as 6.4e-14 pF, which no load meets.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# Test inputs
if {$mode eq "shift"} {
    if {!$test_inputs_free} {
        # Shift mode: every flop takes its scan input
        set_case_analysis 1 [get_ports scan_en]
    }
    # Shift mode: test_mode opens the clamps and bypasses the derived
    # resets for the whole scan test
    set_case_analysis 1 [get_ports test_mode]
} else {
    if {!$test_inputs_free} {
        # Functional modes: scan shift is off
        set_case_analysis 0 [get_ports scan_en]
    }
    # Functional modes: test_mode is tied low outside scan test
    set_case_analysis 0 [get_ports test_mode]
}

# Standby
if {$mode eq "standby"} {
    # Standby: the power controller holds isolation on, so every clamp
    # output is 0 and only always-on paths are timed
    set_case_analysis 1 [get_ports iso_en]
    # Standby: the switched region's clock gate is shut, since sw_open
    # clears as soon as iso_en rises
    set_case_analysis 0 [get_pins u_switched.u_clock_gate.u_cell/GATE]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival hclk]
set tap_outside [at_mean_arrival tck]

proc port_budget {reference inputs outputs budget} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0.0 $outputs
    }
}

# AHB data ports
foreach port {cpu dma} {
    port_budget $outside \
        [get_ports -filter "direction == input" ${port}_h*] \
        [get_ports -filter "direction == output" ${port}_h*] $ahb_budget
}

# Register port and interrupt
port_budget $outside \
    [get_ports -filter "direction == input" reg_*] \
    [get_ports -filter "direction == output" reg_*] $register_budget

# Fuse link
port_budget $outside \
    [get_ports -filter "direction == input" fuse_*] \
    [get_ports -filter "direction == output" fuse_*] $fuse_budget

# Reset, released in step with hclk, so recovery and removal are timed
port_budget $outside [get_ports hresetn] {} $reset_budget

# Standby handshake
port_budget $outside {} [get_ports sw_idle] $idle_budget

# TAP, 40% of the tck period
set tap_budget [expr {0.4 * $tck_period}]
port_budget $tap_outside [get_ports {tdi tms}] [get_ports {tdo tdo_en}] $tap_budget

# Scan ends and test inputs; chain 7 is the TAP's, on tck
set scan_budget [expr {0.4 * $hclk_period}]
port_budget $outside \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] \
    $scan_budget
port_budget $tap_outside [get_ports {scan_in[7]}] [get_ports {scan_out[7]}] $tap_budget

# Asynchronous inputs
set_input_delay -clock hclk 0.0 [get_ports {iso_en pwr_good_sw}]

# iso_en and pwr_good_sw change at any time. They reach the clamps and the
# reset control directly, so their paths are bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {iso_en pwr_good_sw}]
# No hold check on them: they bear no relation to hclk, and the design
# takes either value in the cycle that they change.
set_false_path -hold -from [get_ports {iso_en pwr_good_sw}]

# TAP reset. The chip's test controller releases trstn in step with tck, as
# it drives tms, so its release has the TAP's budget and is timed as recovery
# and removal at every tck flop that it resets, on either edge of tck, and in
# shift also through the link reset's test_mode multiplexer. Its assertion
# clears these flops at any time and has no check there. The hclk side takes
# trstn through the reset synchronizer u_trstn_hclk, so its path there is
# bounded to one hclk period beyond the TAP's budget, and it has no removal
# check because the release is asynchronous to hclk.
#
# The 14-bank layouts were placed with trstn bounded to one hclk period
# alone, which steers timing-driven placement, so their layout flows set
# TRSTN_AS_RELEASED and rebuild exactly. Sign-off reads the checks.
if {[info exists ::env(TRSTN_AS_RELEASED)] && $::env(TRSTN_AS_RELEASED) ne ""} {
    set_input_delay -clock tck 0.0 [get_ports trstn]
    set_max_delay $hclk_period -ignore_clock_latency -from [get_ports trstn]
    set_false_path -hold -from [get_ports trstn]
} else {
    port_budget $tap_outside [get_ports trstn] {} $tap_budget
    set_max_delay [expr {$tap_budget + $hclk_period}] -ignore_clock_latency -from [get_ports trstn] \
        -to [get_clocks hclk]
    set_false_path -hold -from [get_ports trstn] -to [get_clocks hclk]
}

# Clock crossings
# hclk and tck are asynchronous. Commands and status cross by a toggle
# handshake with held data, so each data path is bounded to one hclk period,
# which keeps the held word ahead of its synchronized toggle.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tck]
# No hold check across the handshake: the word is held while the toggle is synchronized.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks tck]
# The same bound from the TAP side.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks hclk]
# No hold check from the TAP side either.
set_false_path -hold -from [get_clocks tck] -to [get_clocks hclk]
