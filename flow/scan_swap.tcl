# Every flop becomes its scan twin. SCE joins scan_en, and SCD stays open
# until the chains are stitched by location after global placement.

# The twins have two more pins, which dbInst::swapMaster refuses, so each
# flop is made anew under its own name with the same nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    } else {
        odb::dbBoolProperty_create $inst always_on 1
    }
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
