# Doctored case for restore_fill in flow/lib/fill.tcl: the start's saved fill
# file with one spoiled line in its middle, which the restore must refuse
# before it places any cell. FILL_CASE names the fault:
#   short_line        the orientation is missing
#   other_master      the master is a logic cell
#   fractional_place  x is not in database units
#   def_orientation   the orientation is DEF's N in place of R0
#   repeated_name     the name of the first line comes again
#   blank_line        an empty line

set root [file normalize [file dirname [info script]]/../..]
read_db $::env(DB)
source $root/flow/lib/fill.tcl
set block [ord::get_db_block]
set fill_file $::env(FILL_FILE)
set fill_case $::env(FILL_CASE)

save_fill $fill_file
set in [open $fill_file]
set lines [split [string trimright [read $in] \n] \n]
close $in
set index [expr {[llength $lines] / 2}]
set fields [split [lindex $lines $index] \t]
switch $fill_case {
    short_line {
        set line [join [lrange $fields 0 3] \t]
    }
    other_master {
        set line [join [lreplace $fields 1 1 sg13g2_inv_1] \t]
    }
    fractional_place {
        set line [join [lreplace $fields 2 2 [lindex $fields 2].5] \t]
    }
    def_orientation {
        set line [join [lreplace $fields 4 4 N] \t]
    }
    repeated_name {
        set line [join [lreplace $fields 0 0 [lindex [split [lindex $lines 0] \t] 0]] \t]
    }
    blank_line {
        set line ""
    }
    default {
        error "case: FILL_CASE $fill_case is not one of the cases"
    }
}
set out [open $fill_file w]
puts $out [join [lreplace $lines $index $index $line] \n]
close $out
puts "case: $fill_case, refusal expected: restore_fill: line [expr {$index + 1}] of $fill_file"

set refused [catch {restore_fill $fill_file} message]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr placed
    }
}
puts "case: $placed fill cells placed"
if {$refused} {
    error $message
}
