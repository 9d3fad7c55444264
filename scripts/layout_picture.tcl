# Picture of a layout for the README, without the supply nets. PICTURE_AREA
# (x1 y1 x2 y2 in um) takes a part of the die, and PICTURE_NETS, a file of
# net names, highlights those nets.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_NETS)]} {
    set file [open $::env(PICTURE_NETS)]
    foreach name [split [string trim [read $file]] \n] {
        select -type Net -name $name -highlight 0
    }
    close $file
}
if {[info exists ::env(PICTURE_NETS)]} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width 760 {*}$options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
