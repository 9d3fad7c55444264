# Doctored case for scripts/insertion_delay.tcl: twelve small buffers ahead of
# one switched collar flop's clock pin, which must put it over the limit.
# LATE_SINK and LATE_SINK_BUFFERS name another pin and count.

set pattern u_switched.g_bank*.u_collar.read_raw*/CLK
if {[info exists ::env(LATE_SINK)]} {
    set pattern $::env(LATE_SINK)
}
set count 12
if {[info exists ::env(LATE_SINK_BUFFERS)]} {
    set count $::env(LATE_SINK_BUFFERS)
}
set pin [lindex [get_pins $pattern] 0]
set name [get_full_name $pin]
set location [lmap value [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]] getLocation] {
    expr {$value / 1000.0}
}]
for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $name] -location $location \
        -buffer_name late_sink -net_name late_sink
}
puts "case: $name delayed by $count buffers"
