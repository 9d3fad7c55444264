# Doctored case for scripts/insertion_delay.tcl: twelve small buffers ahead of
# one switched collar flop's clock pin, which must put it over the limit

set pin [lindex [get_pins u_switched.g_bank*.u_collar.read_raw*/CLK] 0]
set name [get_full_name $pin]
set location [lmap value [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]] getLocation] {
    expr {$value / 1000.0}
}]
for {set i 0} {$i < 12} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $name] -location $location \
        -buffer_name late_sink -net_name late_sink
}
puts "case: $name delayed by twelve buffers"
