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

# Nets made, removed or changed since a reference signature
proc ::changed_nets {reference} {
    set now   [::net_signatures]
    set count 0
    dict for {name pins} $now {
        if {![dict exists $reference $name] || [dict get $reference $name] ne $pins} {
            incr count
        }
    }
    dict for {name pins} $reference {
        if {![dict exists $now $name]} {
            incr count
        }
    }
    return $count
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
    # The clone stands beside the cell, so that the net that drives both
    # keeps its wire, and each of the pair reaches its loads from where the
    # frozen cell did; the legalization finds its site.
    lassign [$inst getLocation] inst_x inst_y
    $clone setLocation [expr {$inst_x + [[$inst getMaster] getWidth]}] $inst_y
    $clone setPlacementStatus PLACED
    return $clone
}

# Late arrivals, rising and falling, where a cell's loads hand the clock on:
# at the output of a buffer, inverter or clock gate that it drives, since a
# weaker driver slows that stage through its input slew, and at the clock pin
# of a register or macro. Each entry also holds the slew at the load pin.
proc ::pin_arrivals {inst} {
    set arrivals [dict create]
    foreach iterm [[[::output_pin $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set point $iterm
        if {![::is_register $load] && ![[$load getMaster] isBlock]} {
            set output [::output_pin $load]
            if {$output ne "NULL"} {
                set point $output
            }
        }
        set pin  [get_pins [::pin_name $point]]
        set slew [get_pins [::pin_name $iterm]]
        dict set arrivals [::pin_name $point] [list [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_max_fall] \
            [expr {max([get_property $slew slew_max_rise], [get_property $slew slew_max_fall])}]]
    }
    return $arrivals
}

# The shift of a cell's loads from their target arrivals: the mean shift of
# each edge over the loads, the larger of the two with its sign. An edge
# that no path carries to a pin reads as infinite and is left out.
proc ::load_shift {inst targets} {
    set now [::pin_arrivals $inst]
    set shifts {}
    foreach edge {0 1} {
        set gaps {}
        dict for {pin times} $now {
            if {![dict exists $targets $pin]} {
                continue
            }
            set after  [lindex $times $edge]
            set before [lindex [dict get $targets $pin] $edge]
            if {abs($after) < 1e6 && abs($before) < 1e6} {
                lappend gaps [expr {$after - $before}]
            }
        }
        lappend shifts [expr {[llength $gaps] ? [::mean $gaps] : 0.0}]
    }
    lassign $shifts rise fall
    expr {abs($rise) >= abs($fall) ? $rise : $fall}
}

# The largest slew at a cell's load pins, over the largest that the frozen
# tree gave them
proc ::slew_ratio {inst targets} {
    set after  0.0
    set before 0.0
    dict for {pin times} [::pin_arrivals $inst] {
        if {[dict exists $targets $pin]} {
            set after  [expr {max($after, [lindex $times 2])}]
            set before [expr {max($before, [lindex [dict get $targets $pin] 2])}]
        }
    }
    expr {$before > 0 ? $after / $before : 1.0}
}

# The allowed master that brings a cell's loads closest to their targets,
# and that shift; the cell is left with its master as it was. A master that
# raises the slew at the loads more than the clock slew tolerance over the
# frozen tree's is taken only where none keeps within it.
proc ::best_master {inst choices targets} {
    set old   [$inst getMaster]
    set best  $old
    set shift inf
    set fits  0
    if {![dict exists $::banned [$old getName]]} {
        set shift [::load_shift $inst $targets]
        set fits  [expr {[::slew_ratio $inst $targets] <= $::clock_slew_tolerance}]
    }
    foreach choice $choices {
        $inst swapMaster [::master $choice]
        set gap [::load_shift $inst $targets]
        set fit [expr {[::slew_ratio $inst $targets] <= $::clock_slew_tolerance}]
        if {($fit && !$fits) || ($fit == $fits && abs($gap) < abs($shift))} {
            set best  [::master $choice]
            set shift $gap
            set fits  $fit
        }
    }
    $inst swapMaster $old
    list $best $shift
}

# Each entry names a replaced cell of the tree, its clone or nothing, its
# kind and the arrivals that the frozen tree gave its loads. Each cell of an
# entry whose loads lie more than the tolerance off them takes the allowed
# master that brings them closest. A single cell whose loads stay later than
# the clone limit is cloned beside itself, and the pair is kept if its worse
# half comes closer. The count of changed cells and the entries are
# returned.
proc ::rebalance_clock {entries choices tolerance clone_limit} {
    set block   [ord::get_db_block]
    set changed 0
    set updated {}
    foreach entry $entries {
        lassign $entry name clone_name kind targets
        foreach cell_name [concat $name $clone_name] {
            set cell  [$block findInst $cell_name]
            set shift [::load_shift $cell $targets]
            if {abs($shift) <= $tolerance} {
                continue
            }
            set old [$cell getMaster]
            lassign [::best_master $cell [dict get $choices $kind] $targets] best best_shift
            $cell swapMaster $best
            if {$best ne $old} {
                incr changed
            }
            utl::info ECO 939 [format "%-40s %-28s -> %-28s %+.3f -> %+.3f ns" $cell_name \
                [$old getName] [$best getName] $shift $best_shift]
            if {$clone_name ne "" || $best_shift <= $clone_limit} {
                continue
            }
            set single $best
            set clone [::split_loads $cell $single]
            lassign [::best_master $cell  [dict get $choices $kind] $targets] own_best own_shift
            $cell swapMaster $own_best
            lassign [::best_master $clone [dict get $choices $kind] $targets] clone_best clone_shift
            $clone swapMaster $clone_best
            set pair_shift [expr {abs($own_shift) > abs($clone_shift) ? $own_shift : $clone_shift}]
            if {abs($pair_shift) < abs($best_shift)} {
                set clone_name [$clone getName]
                incr changed
                utl::info ECO 940 [format "%-40s cloned: %s + %s, %+.3f ns" $cell_name \
                    [$own_best getName] [$clone_best getName] $pair_shift]
            } else {
                ::join_loads $cell $clone
                $cell swapMaster $single
            }
        }
        lappend updated [list $name $clone_name $kind $targets]
    }
    list $changed $updated
}

# Puts one clock buffer in front of the given clock pins, at their centre,
# and keeps the cell of the list that brings their mean arrival closest to
# the target, or none if none comes closer. Returns the cell kept and the
# arrival after.
proc ::delay_clock_pins {pins target cells} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set before [::mean [lmap pin $pins {::late_arrival $pin}]]
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double([llength $pins] * $dbu)}]
    set y [expr {$y / double([llength $pins] * $dbu)}]
    insert_buffer -buffer_cell [[::master [lindex $cells 0]] getName] \
        -load_pins [lmap pin $pins {::pin_name $pin}] -location [list $x $y] \
        -buffer_name eco_clock -net_name eco_clock
    set buffer [[::driver_pin [[lindex $pins 0] getNet]] getInst]
    set best     ""
    set best_gap [expr {abs($before - $target)}]
    foreach cell $cells {
        $buffer swapMaster [::master $cell]
        set gap [expr {abs([::mean [lmap pin $pins {::late_arrival $pin}]] - $target)}]
        if {$gap < $best_gap} {
            set best     $cell
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        remove_buffers [list [$buffer getName]]
        return [list "" $before]
    }
    $buffer swapMaster [::master $best]
    set_dont_touch [get_cells [$buffer getName]]
    return [list $best [::mean [lmap pin $pins {::late_arrival $pin}]]]
}

# Macro clock pins that come earlier than the mean of their own registers by
# more than the tolerance each get a clock buffer. Returns their count.
proc ::delay_early_macro_pins {tolerance cells} {
    set block [ord::get_db_block]
    set delayed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach port {0 1} {
            set clock_pin [$macro findITerm clk$port]
            set related [::macro_registers $macro $port]
            if {![llength $related]} {
                continue
            }
            set target [::mean [lmap inst $related {::late_arrival [$inst findITerm CLK]}]]
            set before [::late_arrival $clock_pin]
            if {$target - $before <= $tolerance} {
                continue
            }
            lassign [::delay_clock_pins [list $clock_pin] $target $cells] cell after
            utl::info ECO 941 [format "%s at %6.3f ns against %6.3f ns of %d registers: %s, %6.3f ns" \
                [::pin_name $clock_pin] $before $target [llength $related] \
                [expr {$cell eq "" ? "kept" : $cell}] $after]
            if {$cell ne ""} {
                incr delayed
            }
        }
    }
    return $delayed
}

# Macro clock pins that come later than the mean of their own registers by
# more than the tolerance each move to an earlier tree net within reach (um)
# by ::move_clock_pin (flow/clock_sinks.tcl). Returns the count of pins
# moved.
proc ::move_late_macro_pins {tolerance reach} {
    set block [ord::get_db_block]
    set late  {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach port {0 1} {
            set clock_pin [$macro findITerm clk$port]
            set related [::macro_registers $macro $port]
            if {![llength $related]} {
                continue
            }
            set target [::mean [lmap inst $related {::late_arrival [$inst findITerm CLK]}]]
            set before [::late_arrival $clock_pin]
            if {$before - $target > $tolerance} {
                lappend late [list $clock_pin $before $target [llength $related]]
            }
        }
    }
    set moved 0
    foreach entry $late {
        lassign $entry clock_pin before target count
        set own [[$clock_pin getNet] getName]
        set label [format "%s at %6.3f ns against %6.3f ns of %d registers" \
            [::pin_name $clock_pin] $before $target $count]
        lassign [::move_clock_pin $clock_pin [expr {$before - $target}] $reach] net change removed
        if {$net eq ""} {
            utl::info ECO 945 "$label: kept"
            continue
        }
        utl::info ECO 945 [format "%s: moved from %s to %s for %.3f ns" $label $own [$net getName] $change]
        incr moved
        if {$removed ne ""} {
            utl::info ECO 947 "Removed $removed, left without loads."
        }
    }
    return $moved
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

# ---- Drive of long nets -----------------------------------------------------
proc ::net_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }
}

# The latest arrival, of either edge, at the loads of a cell's output net
proc ::load_arrival {inst} {
    set latest -1e30
    foreach iterm [::net_loads [[::output_pin $inst] getNet]] {
        set pin [get_pins [::pin_name $iterm]]
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {abs($arrival) < 1e6} {
                set latest [expr {max($latest, $arrival)}]
            }
        }
    }
    return $latest
}

# The worst setup (max) or hold (min) slack over the loads of a net
proc ::net_slack {net check} {
    set worst 1e30
    foreach iterm [::net_loads $net] {
        set worst [expr {min($worst, [get_property [get_pins [::pin_name $iterm]] slack_$check])}]
    }
    return $worst
}

# A buffer or inverter takes the allowed master of its function that brings
# the latest arrival at its loads earliest, counting the load that its input
# puts on the net before it. Of the masters within the tolerance of that
# one, the narrowest is kept, and the present master stays if it is among
# them. A master is refused where it lowers the worst setup slack of the
# other loads of the input net, or takes the hold slack at its own loads
# below the hold margin. Returns the master kept and the arrivals before and
# after.
proc ::size_drive {inst choices tolerance hold_margin} {
    set old      [$inst getMaster]
    set feeder   [[$inst findITerm A] getNet]
    set output   [[::output_pin $inst] getNet]
    set setup    [::net_slack $feeder max]
    set hold     [expr {min([::net_slack $output min], $hold_margin)}]
    set arrivals [dict create $old [::load_arrival $inst]]
    foreach choice $choices {
        set master [::master $choice]
        if {$master eq $old} {
            continue
        }
        $inst swapMaster $master
        if {[::net_slack $feeder max] >= $setup - 0.001 && [::net_slack $output min] >= $hold - 0.001} {
            dict set arrivals $master [::load_arrival $inst]
        }
    }
    set best [tcl::mathfunc::min {*}[dict values $arrivals]]
    set kept $old
    if {[dict get $arrivals $old] > $best + $tolerance} {
        set width inf
        dict for {master arrival} $arrivals {
            if {$arrival <= $best + $tolerance && [$master getWidth] < $width} {
                set kept  $master
                set width [$master getWidth]
            }
        }
    }
    $inst swapMaster $kept
    list $kept [dict get $arrivals $old] [dict get $arrivals $kept]
}

# Each buffer and inverter that the ECO added or resized, off the clock
# trees and the hold repair, whose output pins span more than the given
# length (um) and whose paths keep less than the given setup slack, is sized
# for its net, nearest the launch first. Returns the count of cells that
# changed.
proc ::size_long_drivers {reference choices span slack tolerance hold_margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells {}
    foreach name [dict keys [::changed_cells $reference]] {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind] || [regexp {^hold\d+$} $name]
            || [$inst isDoNotTouch] || [::on_clock_tree $inst]} {
            continue
        }
        set net [[::output_pin $inst] getNet]
        if {$net eq "NULL" || ![llength [::net_loads $net]]} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $span * $dbu
            || [get_property [get_pins [::pin_name [::output_pin $inst]]] slack_max] >= $slack} {
            continue
        }
        set start [::late_arrival [$inst findITerm A]]
        lappend cells [list $start $inst [expr {$kind eq "inv" ? "inverter" : "buffer"}]]
    }
    set changed 0
    foreach entry [lsort -real -index 0 $cells] {
        lassign $entry start inst kind
        set old [$inst getMaster]
        lassign [::size_drive $inst [dict get $choices $kind] $tolerance $hold_margin] kept before after
        if {$kept ne $old} {
            incr changed
            utl::info ECO 943 [format "%-34s %-28s -> %-28s loads at %.3f -> %.3f ns" [$inst getName] \
                [$old getName] [$kept getName] $before $after]
        }
    }
    return $changed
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
