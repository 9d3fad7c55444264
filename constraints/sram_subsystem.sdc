# sram_subsystem constraints, shared by the modes func, standby and shift.
# Each mode's file sets mode and sources this one.

if {![info exists mode] || $mode ni {func standby shift}} {
    error "set mode to func, standby or shift before sourcing this file"
}

# The layout flow sets TEST_INPUTS_FREE, so that scan_en gets a buffer tree and
# shift paths get hold repair. Sign-off holds scan_en by mode. test_mode is
# held in every run, since it stands still through each mode, and a free
# test_mode would time its path through the clamps to scan_out at the
# functional period.
set test_inputs_free [expr {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE)}]

# Clocks
set hclk_period 7.5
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
        [get_ports -filter "direction == output" ${port}_h*] 3.4
}

# Register port and interrupt
port_budget $outside \
    [get_ports -filter "direction == input" reg_*] \
    [get_ports -filter "direction == output" reg_*] 3.0

# Fuse link
port_budget $outside \
    [get_ports -filter "direction == input" fuse_*] \
    [get_ports -filter "direction == output" fuse_*] 3.75

# Reset, released in step with hclk, so recovery and removal are timed
port_budget $outside [get_ports hresetn] {} 3.0

# Standby handshake
port_budget $outside {} [get_ports sw_idle] 3.0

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
set_input_delay -clock tck 0.0 [get_ports trstn]

# iso_en and pwr_good_sw change at any time. They reach the clamps and the
# reset control directly, so their paths are bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {iso_en pwr_good_sw}]
# No hold check on them: they bear no relation to hclk, and the design
# takes either value in the cycle that they change.
set_false_path -hold -from [get_ports {iso_en pwr_good_sw}]

# trstn is asserted and released at any time and is synchronized on each side
# of the TAP crossing. Its paths are bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports trstn]
# No hold check on trstn, for the same reason.
set_false_path -hold -from [get_ports trstn]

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
