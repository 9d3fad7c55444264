# Pins by edge

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]

# A part that drops into another's place takes every signal pin of that
# part's abstract, with its layer and shape
if {[info exists footprint_lef]} {
    set placed 0
    foreach {name layer box} [lef_signal_pins $footprint_lef] {
        lassign $box x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    if {$placed != [llength [$block getBTerms]]} {
        error "pins: $footprint_lef gives $placed signal pins, and the design has [llength [$block getBTerms]] ports"
    }
    puts "pins: $placed pins as in $footprint_lef"
    return
}

# hclk enters on the north edge at the boundary, where its tree splits into
# the always-on and the switched trunk
place_pin -pin_name hclk -layer Metal4 -location [list $boundary $die_uy] -force_to_die_boundary

# North edge over the always-on region, west to east: register port, CPU
# port, DMA port and reset, each in a stretch as long as its share of pins
set north_groups [list \
    [port_names {reg_h* reg_irq}] \
    [port_names {cpu_h*}] \
    [port_names {dma_h* hresetn}]]
set north_count 0
foreach group $north_groups {
    incr north_count [llength $group]
}
set north_start [expr {$core_lx + 20.0}]
set north_length [expr {$boundary - 20.0 - $north_start}]
foreach group $north_groups {
    set north_end [expr {$north_start + $north_length * [llength $group] / $north_count}]
    set_io_pin_constraint -pin_names $group -region top:$north_start-$north_end
    set north_start $north_end
}

# West edge beside the logic band: TAP, fuse link, power control, test and
# scan, next to the TAP, fuse loader and reset control at the band's west end
set west [port_names {tck tms tdi trstn tdo tdo_en fuse_* iso_en pwr_good_sw sw_idle test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$band_bottom + 20.0}]-[expr {$die_uy - 20.0}]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2
