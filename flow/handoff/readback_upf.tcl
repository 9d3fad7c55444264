# UPF read back by the router on the hand-off netlist

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF_DIR)
set upf [expr {[info exists ::env(HANDOFF_UPF)] ? $::env(HANDOFF_UPF) : "$handoff/sram_subsystem.upf"}]
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_verilog $handoff/sram_subsystem.v
link_design sram_subsystem
set block [ord::get_db_block]

set misses {}
proc miss {text} {
    lappend ::misses $text
}

# Commands of the file
# The router's UPF reader holds domains, isolation and the interface cells
# only. We split the file into its commands here, hand those to the router's
# own commands with the options it has, and check the rest against the views.
set stream [open $upf]
set commands {}
set command ""
foreach line [split [read $stream] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    set command [string trim [regsub -all {\\\n\s*} $command " "]]
    if {$command ne "" && ![string match "#*" $command]} {
        lappend commands $command
    }
    set command ""
}
close $stream

proc options {words known} {
    set kept {}
    set dropped {}
    foreach {key value} $words {
        if {$key in $known} {
            lappend kept $key $value
        } else {
            lappend dropped $key
        }
    }
    return [list $kept $dropped]
}

set ports {}
set nets {}
set connections {}
set primaries {}
set port_states {}
set psts {}
set pst_states {}
set isolation_supplies {}
set unseen {}
foreach command $commands {
    set name [lindex $command 1]
    set words [lrange $command 2 end]
    switch -- [lindex $command 0] {
        create_power_domain {
            if {[lindex $words 0] eq "-include_scope"} {
                dict lappend unseen "create_power_domain -include_scope" $name
                set words [lrange $words 1 end]
            }
            create_power_domain {*}[lindex [options $words {-elements}] 0] $name
        }
        set_isolation {
            lassign [options $words {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location}] kept dropped
            foreach key $dropped {
                dict lappend unseen "set_isolation $key" $name
            }
            dict set isolation_supplies $name [dict filter $words key -isolation_power_net -isolation_ground_net]
            set_isolation {*}$kept $name
        }
        map_isolation_cell {
            dict lappend unseen "map_isolation_cell, taken as use_interface_cell" $name
            use_interface_cell $name -strategy $name {*}$words
        }
        create_supply_port {
            dict set ports $name [dict get $words -direction]
        }
        create_supply_net {
            lappend nets $name
        }
        connect_supply_net {
            dict set connections $name [dict get $words -ports]
        }
        set_domain_supply_net {
            dict set primaries $name [list [dict get $words -primary_power_net] [dict get $words -primary_ground_net]]
        }
        add_port_state {
            foreach {key state} $words {
                dict set port_states $name [lindex $state 0] [lindex $state 1]
            }
        }
        create_pst {
            dict set psts $name [dict get $words -supplies]
        }
        add_pst_state {
            dict set pst_states $name [list [dict get $words -pst] [dict get $words -state]]
        }
        default {
            miss "the read-back knows no command [lindex $command 0]"
        }
    }
}
dict for {item names} $unseen {
    puts "readback: upf not held by the router: $item ([join $names {, }])"
}

# Domains
# The router keeps elements as names. An element that is an instance of the
# flat netlist stands for that instance, any other for the instances whose
# names it prefixes.
set domains [$block getPowerDomains]
set inside {}
set prefixes {}
foreach domain $domains {
    set instances 0
    foreach element [$domain getElements] {
        if {[$block findInst $element] eq "NULL"} {
            puts "readback: upf element $element of [$domain getName] is no instance of the flat netlist, and names its cells by prefix"
            dict set prefixes $element [$domain getName]
            continue
        }
        if {[dict exists $inside $element]} {
            miss "$element is listed twice, in [dict get $inside $element] and [$domain getName]"
        }
        dict set inside $element [$domain getName]
        incr instances
    }
    if {[llength [$domain getElements]]} {
        puts "readback: upf [$domain getName] elements are $instances instances of the netlist and [expr {[llength [$domain getElements]] - $instances}] prefixes"
    }
}
set matched {}
if {[dict size $prefixes]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict for {element domain} $prefixes {
            if {![dict exists $inside $name] && [string equal -length [string length $element.] $element. $name]} {
                dict set inside $name $domain
                dict incr matched $element
            }
        }
    }
}
dict for {element domain} $prefixes {
    if {![dict exists $matched $element]} {
        miss "element $element of $domain names no cell of the netlist"
    }
}
set scope ""
foreach domain $domains {
    if {![llength [$domain getElements]]} {
        set scope [$domain getName]
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $inside [$inst getName]]} {
        dict set inside [$inst getName] $scope
    }
}
foreach name {PD_AON PD_SW} {
    if {[$block findPowerDomain $name] eq "NULL"} {
        miss "no domain $name"
    }
}

# Supply of each cell in the layout
# The router drops supply pins from a netlist, so they are taken from the
# DEF, read into a database of its own.
set layout [odb::dbDatabase_create]
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef} {
    odb::read_lef $layout $platform/lef/$lef
}
odb::read_def [$layout getTech] $::env(HANDOFF_DEF)
set powered {}
foreach inst [[[$layout getChip] getBlock] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            dict set powered [$inst getName] [[$iterm getNet] getName]
            break
        }
    }
}

# Supplies
# The netlist has no supplies, so the ports are held to the abstract's
# supply pins, which come from the layout.
read_lef $handoff/sram_subsystem.lef
set abstract [[ord::get_db] findMaster sram_subsystem]
set pins {}
foreach term [$abstract getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        dict set pins [$term getName] [$term getSigType]
    }
}
foreach port [dict keys $ports] {
    if {![dict exists $pins $port]} {
        miss "supply port $port is no supply pin of the abstract"
    }
}
foreach pin [dict keys $pins] {
    if {![dict exists $ports $pin]} {
        miss "supply pin $pin of the abstract has no supply port"
    }
}
foreach net $nets {
    if {![dict exists $connections $net]} {
        miss "supply net $net is connected to no port"
    }
}
dict for {net connected} $connections {
    if {$net ni $nets} {
        miss "connect_supply_net names $net, which is no supply net"
    }
    foreach port $connected {
        if {![dict exists $ports $port]} {
            miss "supply net $net is connected to $port, which is no supply port"
        }
    }
}
proc kind {net} {
    if {$net ni $::nets || ![dict exists $::connections $net]} {
        return none
    }
    set port [lindex [dict get $::connections $net] 0]
    return [expr {[dict exists $::pins $port] ? [dict get $::pins $port] : "none"}]
}
dict for {domain supply} $primaries {
    lassign $supply power ground
    if {[$block findPowerDomain $domain] eq "NULL"} {
        miss "set_domain_supply_net names $domain, which is no domain"
    }
    if {[kind $power] ne "POWER"} {
        miss "$domain primary power net $power is no supply net on a power pin"
    }
    if {[kind $ground] ne "GROUND"} {
        miss "$domain primary ground net $ground is no supply net on a ground pin"
    }
}
foreach domain $domains {
    if {![dict exists $primaries [$domain getName]]} {
        miss "domain [$domain getName] has no primary supply"
    }
}
set members {}
set strays {}
dict for {name domain} $inside {
    dict incr members $domain
    set wanted [expr {[dict exists $primaries $domain] ? [lindex [dict get $primaries $domain] 0] : ""}]
    if {![dict exists $powered $name]} {
        dict lappend strays "$domain none" $name
    } elseif {[dict get $powered $name] ne $wanted} {
        dict lappend strays "$domain [dict get $powered $name]" $name
    }
}
puts "readback: upf domains [join [lmap {domain count} $members {format "%s %d instances" $domain $count}] {, }]"
dict for {key names} $strays {
    lassign $key domain net
    set count "[llength $names] [expr {[llength $names] == 1 ? "instance" : "instances"}]"
    set shown [join [lrange [lsort $names] 0 4] {, }]
    puts "readback: upf $domain has $count on $net in the layout ($shown[expr {[llength $names] > 5 ? " ..." : ""}])"
    miss "$domain has $count on $net in the layout"
}

puts "readback: upf supply ports [join [lmap {port direction} $ports {format "%s %s" $port $direction}] {, }] against abstract pins [join [dict keys $pins] {, }]"
puts "readback: upf supply nets [join [lmap net $nets {format "%s on %s" $net [kind $net]}] {, }]"
puts "readback: upf primary supplies [join [lmap {domain supply} $primaries {format "%s %s" $domain [join $supply /]}] {, }]"

# Power states
# The router has no model of power states, so the states and the table are
# checked here for names and arity only.
dict for {port states} $port_states {
    if {![dict exists $ports $port]} {
        miss "add_port_state names $port, which is no supply port"
    }
}
dict for {pst supplies} $psts {
    foreach supply $supplies {
        if {![dict exists $port_states $supply]} {
            miss "$pst names $supply, which has no port state"
        }
    }
}
dict for {state entry} $pst_states {
    lassign $entry pst values
    if {![dict exists $psts $pst]} {
        miss "pst state $state names $pst, which is no pst"
        continue
    }
    set supplies [dict get $psts $pst]
    if {[llength $values] != [llength $supplies]} {
        miss "pst state $state has [llength $values] values for [llength $supplies] supplies"
        continue
    }
    foreach supply $supplies value $values {
        if {[dict exists $port_states $supply] && ![dict exists $port_states $supply $value]} {
            miss "pst state $state sets $supply to $value, which is no state of it"
        }
    }
}
if {![dict size $pst_states]} {
    miss "the file has no pst state"
}
puts "readback: upf port states [join [lmap {port states} $port_states {format "%s %s" $port [join [dict keys $states] /]}] {, }]"
puts "readback: upf pst [join [lmap {pst supplies} $psts {format "%s of %s" $pst [join $supplies /]}] {, }], states [join [lmap {state entry} $pst_states {format "%s %s" $state [join [lindex $entry 1] /]}] {, }]"

# Isolation
set isolations [$block getIsolations]
if {![llength $isolations]} {
    miss "no isolation strategy"
}
foreach isolation $isolations {
    set name [$isolation getName]
    set domain [$isolation getPowerDomain]
    set cells [lmap master [$isolation getIsolationCells] {$master getName}]
    puts "readback: upf isolation $name of [$domain getName], [$isolation getAppliesTo], clamp [$isolation getClampValue],\
        signal [$isolation getIsolationSignal] [$isolation getIsolationSense], location [$isolation getLocation], cells [join $cells {, }]"
    if {![llength $cells]} {
        miss "isolation $name has no cells"
    }

    # An AND of data and enable gives 0 while the enable is low, which is
    # what a clamp to 0 with a low sense needs.
    foreach cell $cells {
        set functions {}
        set library_cell [get_lib_cells */$cell]
        set iterator [$library_cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port function] ne ""} {
                lappend functions [$port function]
            }
        }
        $iterator finish
        set and [expr {[llength $functions] == 1 && [regexp {^\(?\w+ ?[*&] ?\w+\)?$} [lindex $functions 0]]}]
        set wanted [expr {[$isolation getClampValue] eq "0" && [$isolation getIsolationSense] eq "low"}]
        puts "readback: upf isolation $name cell $cell gives [join $functions {, }]"
        if {!($and && $wanted)} {
            miss "isolation $name cell $cell ([join $functions {, }]) does not clamp to [$isolation getClampValue] on a [$isolation getIsolationSense] enable"
        }
    }
    set supplies [dict get $isolation_supplies $name]
    foreach {key net} $supplies {
        set wanted [expr {$key eq "-isolation_power_net" ? "POWER" : "GROUND"}]
        if {[kind $net] ne $wanted} {
            miss "isolation $name $key $net is no supply net on a [string tolower $wanted] pin"
        }
    }
    # A clamp in the parent is powered by the parent's primary supply
    set parent ""
    foreach pd $domains {
        if {![llength [$pd getElements]]} {
            set parent [$pd getName]
        }
    }
    if {[$isolation getLocation] eq "parent" && [dict exists $primaries $parent] && [dict exists $supplies -isolation_power_net]
            && [dict get $supplies -isolation_power_net] ne [lindex [dict get $primaries $parent] 0]} {
        miss "isolation $name in the parent is on [dict get $supplies -isolation_power_net], the parent $parent on [lindex [dict get $primaries $parent] 0]"
    }

    # Outputs of the domain and the clamps on them
    # An output is a net that a cell on the domain's supply drives and a cell
    # on another supply or a port reads. Each such reader must be one of the
    # strategy's cells, on the isolation supply.
    set switched [lindex [dict get $primaries [$domain getName]] 0]
    set clamp_supply [expr {[dict exists $supplies -isolation_power_net] ? [dict get $supplies -isolation_power_net] : ""}]
    set outputs 0
    set clamps {}
    set unclamped {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driven 0
        set readers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set in_domain [expr {[dict exists $powered [$inst getName]] && [dict get $powered [$inst getName]] eq $switched}]
            if {[$iterm isOutputSignal]} {
                set driven [expr {$driven || $in_domain}]
            } elseif {!$in_domain} {
                lappend readers $iterm
            }
        }
        if {!$driven || (![llength $readers] && ![llength [$net getBTerms]])} {
            continue
        }
        incr outputs
        if {[llength [$net getBTerms]]} {
            lappend unclamped "[$net getName] (port)"
        }
        foreach iterm $readers {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $cells && [dict get $powered [$inst getName]] eq $clamp_supply} {
                dict set clamps [$inst getName] [$net getName]
            } else {
                lappend unclamped "[$net getName] ([$inst getName])"
            }
        }
    }
    puts "readback: upf isolation $name [dict size $clamps] clamps ([join $cells {, }] on $clamp_supply) on $outputs outputs of the cells on $switched, [llength $unclamped] readers without one"
    if {!$outputs} {
        miss "isolation $name finds no output of [$domain getName]"
    }
    if {[dict size $clamps] != $outputs} {
        miss "isolation $name has [dict size $clamps] clamps on $outputs outputs"
    }
    if {[llength $unclamped]} {
        miss "outputs of [$domain getName] read without a clamp: [join [lrange $unclamped 0 9] {, }]"
    }

    # Enables
    # The netlist has lost the name of the isolation signal, so we trace each
    # clamp's enable back through buffers and expect one driver.
    set roots {}
    dict for {clamp net} $clamps {
        set inst [$block findInst $clamp]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne $net} {
                # Repair may split the enable through buffers or inverter
                # pairs, so the walk passes both and keeps the polarity
                set driver [[$iterm getNet] getFirstOutput]
                set inverted 0
                while {$driver ne "NULL"} {
                    set master [[[$driver getInst] getMaster] getName]
                    if {[string match sg13g2_inv_* $master]} {
                        set inverted [expr {!$inverted}]
                    } elseif {![string match sg13g2_buf_* $master]} {
                        break
                    }
                    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
                }
                set root [expr {$driver eq "NULL" ? "a port" : [[$driver getInst] getName]}]
                dict incr roots [expr {$inverted ? "$root inverted" : $root}]
            }
        }
    }
    puts "readback: upf isolation $name enables from [join [dict keys $roots] {, }]"
    if {[dict size $roots] != 1} {
        miss "isolation $name enables come from [dict size $roots] drivers"
    }
}

# The router's reader on the file as written, last, since it may stop halfway
if {[catch {read_upf -file $upf} message]} {
    puts "readback: upf read_upf on the file as written stops with $message (above)"
} else {
    puts "readback: upf read_upf reads the file as written"
}

if {[llength $misses]} {
    error "readback: upf [join $misses {; }]"
}
