# Spare reach check on a copy of the global placement with one always-on
# logic cell moved to the east edge of the core, far from every always-on group

set root [file normalize [file dirname [info script]]/../..]
set start_db $::env(DB)
set corners slow
source $root/flow/setup.tcl
source $root/flow/lib/spare_reach.tcl

set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
    if {[odb::dbBoolProperty_find $inst spare] ne "NULL"} continue
    $inst setLocation [expr {[$core xMax] - 2 * [$master getWidth]}] [[$inst getBBox] yMin]
    puts "case: [$inst getName] moved to the east edge"
    break
}
report_spare_reach
