# -----------------------------------------------------------------------------
# eco_cells.tcl
# Queries and cell rebuilds of the kit-update ECO
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow clock_sinks.tcl]

proc ::read_list {path} {
    set names {}
    set text [open $path]
    foreach line [split [read $text] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} {
            lappend names $line
        }
    }
    close $text
    if {![llength $names]} {
        utl::error ECO 900 "$path names no cells."
    }
    return $names
}

# ---- Queries ----------------------------------------------------------------
proc ::banned_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::banned [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc ::count_masters {insts} {
    set counts [dict create]
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

# A cell of the clock tree takes its input from a net that leads back to a
# clock port through buffers, inverters and clock gates.
proc ::on_clock_tree {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
    }
    expr {[::clock_root [$input getNet]] in {core_clk pclk}}
}

# Stages between a cell of the tree and its clock port
proc ::tree_depth {inst} {
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [[::driver_pin $net] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
        incr depth
    }
    return $depth
}

proc ::driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Mean late arrivals, rising and falling, at the loads of a cell: the
# measure by which a cell of the clock tree is matched. Both edges count,
# since behind an inverter the falling one carries the clock's rising edge.
proc ::load_arrivals {inst} {
    set rise {}
    set fall {}
    foreach iterm [[[::output_pin $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [::pin_name $iterm]]
            lappend rise [get_property $pin arrival_max_rise]
            lappend fall [get_property $pin arrival_max_fall]
        }
    }
    # An edge that no path carries to these pins reads as infinite
    lmap times [list $rise $fall] {
        set times [lmap time $times {expr {abs($time) < 1e6 ? $time : [continue]}}]
        expr {[llength $times] ? [::mean $times] : 0.0}
    }
}

# The largest shift of the edges, with its sign
proc ::arrival_shift {arrivals reference} {
    set shift 0.0
    foreach value $arrivals target $reference {
        if {abs($value - $target) > abs($shift)} {
            set shift [expr {$value - $target}]
        }
    }
    return $shift
}

proc ::master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        utl::error ECO 901 "No master sky130_fd_sc_hd__$name."
    }
    if {[dict exists $::banned [$master getName]]} {
        utl::error ECO 902 "[$master getName] is banned and can't replace a cell."
    }
    return $master
}

# ---- Net signatures ---------------------------------------------------------
# Each net is known by its pins, with the master, place and orientation of
# their cells. A net whose signature changes is routed again.
proc ::net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# ---- Four-input multiplexers ------------------------------------------------
# A mux4 becomes two mux2_1 on S0 and a mux2 of its own drive on S1, wired
# as the table says. The cone is proved equal by evaluating the Liberty
# functions of both over all 64 input values before any cell changes.
set ::mux4_cone {
    low  {A0 A0  A1 A1   S S0}
    high {A0 A2  A1 A3   S S0}
    out  {A0 low A1 high S S1}
}

proc ::evaluate {function values} {
    expr [string map [concat $values {* && + ||}] $function]
}

proc ::pin_function {master pin} {
    get_property [lindex [get_lib_pins */[$master getName]/$pin] 0] function
}

proc ::prove_mux4 {mux4 mux2 output cone} {
    set target [::pin_function $mux4 X]
    for {set word 0} {$word < 64} {incr word} {
        set values {}
        foreach pin {A0 A1 A2 A3 S0 S1} bit {0 1 2 3 4 5} {
            dict set values $pin [expr {($word >> $bit) & 1}]
        }
        set expected [::evaluate $target $values]
        foreach {stage wiring} $cone {
            set master [expr {$stage eq "out" ? $output : $mux2}]
            set inputs [dict map {pin source} $wiring {dict get $values $source}]
            dict set values $stage [::evaluate [::pin_function $master X] $inputs]
        }
        if {[dict get $values out] != $expected} {
            return 0
        }
    }
    return 1
}

proc ::rebuild_mux4 {inst} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set old   [$inst getMaster]
    regexp {_(\d+)$} [$old getName] -> drive
    set mux2   [::master mux2_1]
    set output [::master mux2_$drive]
    if {![::prove_mux4 $old $mux2 $output $::mux4_cone]} {
        utl::error ECO 910 "The mux2 cone for $name is not equal to [$old getName]."
    }

    set nets [dict create]
    foreach pin {A0 A1 A2 A3 S0 S1 X} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    dict set nets low  [odb::dbNet_create $block ${name}_low]
    dict set nets high [odb::dbNet_create $block ${name}_high]
    dict set nets out  [dict get $nets X]
    set cells {}
    foreach {stage wiring} $::mux4_cone {
        set cell [odb::dbInst_create $block [expr {$stage eq "out" ? $output : $mux2}] ${name}_$stage]
        dict for {pin source} [dict merge $wiring [list X $stage]] {
            if {[dict get $nets $source] ne "NULL"} {
                [$cell findITerm $pin] connect [dict get $nets $source]
            }
        }
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        lappend cells $cell
    }
    return $cells
}

# ---- Clock drive ------------------------------------------------------------
# A banned driver that no single allowed cell can stand in for is cloned,
# and each of the pair drives the loads of one side of the net. Two cells of
# half its strength present about the input load and drive of the one they
# replace.
proc ::split_loads {inst master} {
    set block  [ord::get_db_block]
    set output [::output_pin $inst]
    set net    [$output getNet]
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    $inst swapMaster $master
    set name  [$inst getName]_clone
    set clone [odb::dbInst_create $block $master $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    foreach entry $moved {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $clone_net
    }
    # The clone stands halfway to its loads
    set x [::mean [lmap entry $moved {lindex $entry 0}]]
    set y [::mean [lmap entry $moved {lindex $entry 1}]]
    lassign [$inst getLocation] inst_x inst_y
    $clone setLocation [expr {round(($x + $inst_x) / 2)}] [expr {round(($y + $inst_y) / 2)}]
    $clone setPlacementStatus PLACED
    return $clone
}

proc ::join_loads {inst clone} {
    set net       [[::output_pin $inst] getNet]
    set clone_net [[::output_pin $clone] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
}

proc ::pair_arrivals {inst clone} {
    lmap own [::load_arrivals $inst] other [::load_arrivals $clone] {expr {($own + $other) / 2.0}}
}

# ---- Cell changes -----------------------------------------------------------
proc ::cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that are new or have another master than in the snapshot
proc ::changed_cells {masters} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# ---- Legalization and route -------------------------------------------------
# Only the given cells move: every other placed cell is locked while the
# placer runs.
proc ::legalize {movable} {
    source flow/tie_padding.tcl
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Each net whose pins differ from the reference loses its wires and is
# routed again, with the antenna repair of the flow on its global route.
proc ::route_changes {reference tag} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} [::net_signatures] {
        if {[dict exists $reference $name] && [dict get $reference $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    utl::info ECO 934 "Routing $touched new or changed nets again ($tag)."
    global_route -end_incremental -congestion_report_file $::report_dir/congestion_$tag.rpt
    set ::env(REPORTS_DIR) $::report_dir
    source flow/antenna_repair.tcl
    detailed_route -output_drc $::report_dir/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1
}
