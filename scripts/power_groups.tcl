# Power at the typical corner of a final layout from a workload's activity

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Typical views. The macro's is the kit's without its read data arc, so that
# A_DOUT keeps the simulated activity.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(POWER_MACRO_LIB)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_def $::env(POWER_DEF)

# Loads, drivers and clocks of the functional mode, with the test inputs held
set mode func
read_sdc constraints/$::env(POWER_MODE).sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $::env(POWER_SPEF)

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

puts "POWER REPORT"
report_power -digits 6

# Pins on a net by the origin of their activity. The timer takes a clock's own
# activity on the pins of an ungated clock net and a constant's on pins held
# by the mode's case analysis, whatever the file gives.
set origins [dict create]
set missing [open $::env(POWER_OUT).unannotated w]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif user clock constant}} {
            puts $missing "[get_full_name $pin] $origin"
        }
    }
}
close $missing
puts "ORIGINS $origins"

# Power of every instance, in W
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal\tswitching\tleakage\ttotal"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set figures [sta::instance_power $inst $scene]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$figures] \t]
}
close $table
puts "INSTANCES WRITTEN"
