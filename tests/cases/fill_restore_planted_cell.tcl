# Doctored case for restore_fill in flow/lib/fill.tcl: once the start's fill
# is saved and taken out, an inverter is planted on the last three sites of
# one fill cell, which must then be the only fill cell left out

set root [file normalize [file dirname [info script]]/../..]
read_db $::env(DB)
source $root/flow/lib/fill.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set fill_file $::env(FILL_FILE)

proc fill_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst getSourceType]]
    }
    return $cells
}

# Start's fill, saved and taken out
set start_fill [fill_cells]
set saved [save_fill $fill_file]
if {$saved != [dict size $start_fill] || [dict size [fill_cells]]} {
    error "case: $saved fill cells saved of [dict size $start_fill], [dict size [fill_cells]] left in the design"
}

# Planted inverter at the right end of the first eight-site fill cell by name
set eight_sites [dict keys [dict filter $start_fill script {name cell} {
    expr {[lindex $cell 0] eq "sg13g2_fill_8"}
}]]
if {![llength $eight_sites]} {
    error "case: the start has no sg13g2_fill_8"
}
set target [lindex [lsort $eight_sites] 0]
lassign [dict get $start_fill $target] master_name location orient
lassign $location x y
set fill_width [[$db findMaster $master_name] getWidth]
set planted_master [$db findMaster sg13g2_inv_1]
set planted [odb::dbInst_create $block $planted_master case_planted]
$planted setOrient $orient
$planted setLocation [expr {$x + $fill_width - [$planted_master getWidth]}] $y
$planted setPlacementStatus PLACED
puts "case: $target is under a planted cell"

lassign [restore_fill $fill_file] put_back left_out
puts "fill restore: $put_back put back, $left_out left out"

# Each start fill cell against what the restore left
set missing {}
set changed {}
dict for {name cell} $start_fill {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [$inst getSourceType]]
    if {$now ne $cell} {
        lappend changed "$name is $now, saved as $cell"
    }
}
foreach name [lrange $missing 0 19] {
    puts "fill restore: left out $name"
}
foreach line [lrange $changed 0 19] {
    puts "fill restore: $line"
}
set restored [dict size [fill_cells]]
set kept [expr {[dict size $start_fill] - [llength $missing]}]
if {[llength $changed] || $restored != $kept || $put_back != $kept || $left_out != [llength $missing]} {
    error "case: [llength $changed] fill cells changed, $restored in the design, $kept of the start's back"
}
puts "fill restore: $kept of [dict size $start_fill] start fill cells back with their name, master, place, orientation, status and source"
