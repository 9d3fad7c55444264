# Spare groups that ECO 2 took, with the longest routed net of each, from the
# final database

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used [open $route_dir/used_spares.txt]
set cells [split [string trim [read $used]] \n]
close $used

set table [open $route_dir/groups_used.tsv]
gets $table header
set out [open $route_dir/groups_report.tsv w]
puts $out "$header\tlongest_net\tlongest_net_um"
while {[gets $table line] >= 0} {
    lassign [split $line \t] role group
    set longest ""
    set length 0
    foreach name $cells {
        if {![string match ${group}_* $name]} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            set wire [[$net getWire] getLength]
            if {$wire > $length} {
                set length $wire
                set longest [$net getName]
            }
        }
    }
    puts $out [format "%s\t%s\t%.1f" $line $longest [expr {$length / double($dbu)}]]
}
close $table
close $out
