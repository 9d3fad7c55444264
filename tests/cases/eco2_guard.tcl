# Faults for the self-test of ECO 2's guards, one per GUARD_CASE

set guard_case $::env(GUARD_CASE)

# A switched group for an always-on role
if {$case_stage eq "choose" && $guard_case eq "other_supply"} {
    foreach group [lsort [dict keys $groups]] {
        if {[string match u_switched.* $group] && [group_free $group]} {
            set forced_group(revision) $group
            puts "case: $group forced on the revision role"
            break
        }
    }
}

if {$case_stage eq "patched"} {
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set victim ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$guard_case eq "fill" ? [string match sg13g2_fill_* $master] : $master eq "sg13g2_inv_1"} {
            set victim $inst
            break
        }
    }
    switch $guard_case {
        added {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_added_buffer]
            $inst setLocation {*}[$victim getLocation]
            $inst setPlacementStatus PLACED
            puts "case: case_added_buffer added"
        }
        moved {
            lassign [$victim getLocation] x y
            $victim setLocation [expr {$x + $step}] $y
            puts "case: [$victim getName] moved"
        }
        resized {
            $victim swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
            puts "case: [$victim getName] resized"
        }
        fill {
            lassign [$victim getLocation] x y
            $victim setLocation [expr {$x + $step}] $y
            puts "case: [$victim getName] moved"
        }
    }
}

# A second driver on a changed net: the read select's mux also drives the
# overrun set net
if {$case_stage eq "patched" && $guard_case eq "doubled"} {
    set net [[[dict get $groups $select_group mux2] findITerm X] getNet]
    set spare [dict get $groups $select_group xor2]
    $spare setDoNotTouch 0
    [$spare findITerm X] connect $net
    puts "case: [$net getName] driven twice"
}
