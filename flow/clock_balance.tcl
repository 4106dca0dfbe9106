# -----------------------------------------------------------------------------
# clock_balance.tcl
# Clock balance on the extracted route
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

# The flow sources this file inside a proc, so what the procs below share
# is global.
set block       [ord::get_db_block]
set tolerance   $::env(ROUTED_CLOCK_TOLERANCE)
set ::tolerance $tolerance
set max_loads   $::env(ROUTED_CLOCK_LOADS)
set early_bound $::env(ROUTED_CLOCK_EARLY)
set ::dbu       [$block getDbUnitsPerMicron]
set ::cells     {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8}
set ::work_dir  $::env(RESULTS_DIR)

# The tree builder and the global-route hook balance the clock on estimates.
# Extracted with the kit's rules, the compact layout's left half came 0.2 ns
# before its centre, whose clock wires run through the densest wiring, and
# the pixel registers on the left then lay 0.28 ns off the mean of core_clk.
# This step extracts the routed layout at both corners. In its first round
# it puts a clock buffer behind each tree cell whose registers come early by
# more than the tolerance, top down, and behind each early macro clock pin,
# each read from placement estimates before and after it. In every round,
# each port register and macro clock pin still late by more than the
# tolerance moves to the tree net nearby whose registers' extracted arrival
# is closest to its target. The changed nets are routed again and
# extracted, and the next round starts from that extraction.
proc ::extract_routed {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow rcx_max fast rcx_min} {
        extract_parasitics -ext_model_file $::env(LAYOUT_RCX_DIR)/$rules.rules
        write_spef $::work_dir/clock_balance_${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::work_dir/clock_balance_${tag}_$corner.spef
    }
}

proc ::is_repeater {inst} {
    regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]
}

proc ::is_clock_gate {inst} {
    string match *dlclkp* [[$inst getMaster] getName]
}

proc ::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The register and macro clock pins below a clock net, through repeaters
# and gates
proc ::net_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set load [$iterm getInst]
        if {[::is_register $load] || [[$load getMaster] isBlock]} {
            lappend found $iterm
        } elseif {[::is_repeater $load] || [::is_clock_gate $load]} {
            set next [::output_net $load]
            if {$next ne ""} {
                lappend found {*}[::net_sinks $next]
            }
        }
    }
    return $found
}

proc ::net_registers {net} {
    lmap pin [::net_sinks $net] {expr {[::is_register [$pin getInst]] ? $pin : [continue]}}
}

proc ::mean_arrival {pins} {
    ::mean [lmap pin $pins {::late_arrival $pin}]
}

# The mean early arrival, which the fast corner gives when both are loaded
proc ::mean_early_arrival {pins} {
    ::mean [lmap pin $pins {get_property [get_pins [::pin_name $pin]] arrival_min_rise}]
}

# Inserts a clock buffer in front of the loads of a net, at their centre,
# and keeps the cell whose added delay on placement estimates comes closest
# to the offset, or none. A cell that overshoots by more than the tolerance
# is not kept, because the launch side of a short path then loses hold. The
# pins are the registers that it moves. Callers aim half the tolerance short
# of the offset, since the extracted delay of a new buffer came up to
# 0.12 ns above its estimate, and since each delayed branch raises the mean
# that the port registers are judged against.
proc ::delay_loads {net loads pins offset} {
    set x 0
    set y 0
    foreach load $loads {
        set box [$load getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double([llength $loads] * $::dbu)}]
    set y [expr {$y / double([llength $loads] * $::dbu)}]
    estimate_parasitics -placement
    set before [::mean_arrival $pins]

    # The buffer goes in front of every load, port clock buffers that are
    # kept from the repairs too, which the insertion would refuse.
    set kept {}
    foreach load $loads {
        if {[[$load getInst] isDoNotTouch]} {
            [$load getInst] setDoNotTouch 0
            lappend kept [$load getInst]
        }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [lmap load $loads {::pin_name $load}] \
        -location [list $x $y] -buffer_name routed_clock -net_name routed_clock
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    set buffer [[lindex $loads 0] getNet]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            break
        }
    }
    set best     ""
    set best_gap [expr {min($offset, $::tolerance)}]
    foreach cell $::cells {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        estimate_parasitics -placement
        set added [expr {[::mean_arrival $pins] - $before}]
        if {abs($offset - $added) < $best_gap} {
            set best     $cell
            set best_gap [expr {abs($offset - $added)}]
            set gain     $added
        }
    }
    # The removal refuses a buffer in front of a kept port clock buffer too
    # (RSZ-0097). A trial buffer left in the tree became a branch of its own
    # for the search below, which then ran on.
    if {$best eq ""} {
        foreach inst $kept {
            $inst setDoNotTouch 0
        }
        set name [$buffer getName]
        remove_buffers [list $name]
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            utl::error FLW 968 "The trial buffer $name stays in the clock tree."
        }
        return [list "" 0.0]
    }
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
    set_dont_touch [get_cells [$buffer getName]]
    return [list $best $gain]
}

# Whether every load of a leaf net is a register of the pixel input
proc ::pixel_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match {u_pixel_in.*} [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

# Sizes again, or takes out, a clock buffer that the global-route hook put in
# front of port registers (flow/port_clock.tcl), whose registers the
# extraction puts off the clock mean by offset (ns, positive when late). Each
# other cell of the list, and the buffer's removal with its loads on its
# input net, is judged by the change of the registers' mean arrival on
# placement estimates, as ::delay_loads judges a new buffer. The rooms are
# a list of three (ns): for a later clock the hold room at the inputs and
# the setup room at the outputs, for an earlier one the hold room at the
# outputs. Hold rooms are held against the change of the early arrival,
# which the fast corner gives, and the setup room against that of the late
# arrival. A choice beyond its room is not taken, nor a removal that leaves
# the input net with max_loads loads or more. Returns the cell, "removed" or
# "", and the change of the late arrival.
proc ::refit_port_buffer {buffer pins offset rooms max_loads {cells ""}} {
    if {$cells eq ""} {
        set cells $::cells
    }
    lassign $rooms later_hold later_setup earlier_hold
    set out      [::output_net $buffer]
    set in       [[$buffer findITerm A] getNet]
    set loads    [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set original [[$buffer getMaster] getName]
    set in_loads [llength [lmap iterm [$in getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    $buffer setDoNotTouch 0
    estimate_parasitics -placement
    set before   [::mean_arrival $pins]
    set early    [::mean_early_arrival $pins]
    set best     ""
    set best_gap [expr {abs($offset)}]
    set gain     0.0
    set options  {}
    foreach cell $cells {
        if {"sky130_fd_sc_hd__$cell" ne $original} {
            lappend options $cell
        }
    }
    if {$in_loads - 1 + [llength $loads] < $max_loads} {
        lappend options removed
    }
    foreach option $options {
        if {$option eq "removed"} {
            foreach load $loads {
                $load disconnect
                $load connect $in
            }
        } else {
            $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$option]
        }
        estimate_parasitics -placement
        set change [expr {[::mean_arrival $pins] - $before}]
        set early_change [expr {[::mean_early_arrival $pins] - $early}]
        if {$option eq "removed"} {
            foreach load $loads {
                $load disconnect
                $load connect $out
            }
        } else {
            $buffer swapMaster [[ord::get_db] findMaster $original]
        }
        if {($early_change > $later_hold || $change > $later_setup || -$early_change > $earlier_hold)} {
            utl::info FLW 965 [format "%s as %s: %+.3f ns late, %+.3f ns early, beyond its room" \
                [$buffer getName] $option $change $early_change]
            continue
        }
        if {abs($offset + $change) < $best_gap} {
            set best     $option
            set best_gap [expr {abs($offset + $change)}]
            set gain     $change
        }
    }
    if {$best eq ""} {
        $buffer setDoNotTouch 1
        return [list "" 0.0]
    }
    if {$best eq "removed"} {
        foreach load $loads {
            $load disconnect
            $load connect $in
        }
        $out setDoNotTouch 0
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    } else {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
        $buffer setDoNotTouch 1
    }
    return [list $best $gain]
}

# Moves the clock input of a macro port's gate whose macro pin comes late
# (ns) to the tree net one level up, if that brings the macro pin closer on
# placement estimates. An upper net of another branch once put a pin 0.37 ns
# later, so the change is read with the pin on that net. The leaf net keeps
# its other loads, and a buffer left without any goes with its net. Returns
# the net taken or "", and the change of arrival.
proc ::raise_gate {pin clock_pin late} {
    set upper [::upper_net $pin]
    if {$upper eq ""} {
        return [list "" 0.0]
    }
    set own    [$pin getNet]
    set feeder ""
    foreach iterm [$own getITerms] {
        if {[$iterm isOutputSignal]} {
            set feeder [$iterm getInst]
        }
    }
    estimate_parasitics -placement
    set before [::late_arrival $clock_pin]
    $pin disconnect
    $pin connect $upper
    estimate_parasitics -placement
    set change [expr {[::late_arrival $clock_pin] - $before}]
    if {abs($late + $change) >= $late} {
        $pin disconnect
        $pin connect $own
        return [list "" 0.0]
    }
    set loads 0
    foreach iterm [$own getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
        $feeder setDoNotTouch 0
        $own setDoNotTouch 0
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $own
    }
    return [list $upper $change]
}

# Sizes the leaf buffers that drive only registers of a late macro clock
# pin, so that those registers move towards the pin's arrival (ns) within
# the room that their slacks leave, as ::refit_port_buffer judges it. The
# leaves keep at least a clkbuf_2. Reads and updates the round's arrival
# and masters. Returns the change of the registers' mean arrival.
proc ::refit_macro_leaves {related target label max_loads} {
    upvar 1 arrival arrival masters masters
    set leaves [dict create]
    foreach pin $related {
        dict lappend leaves [[$pin getNet] getName] $pin
    }
    set before [::mean [lmap pin $related {dict get $arrival $pin}]]
    dict for {name pins} $leaves {
        set net    [[ord::get_db_block] findNet $name]
        set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[llength $loads] != [llength $pins] || $driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} {
            continue
        }
        set offset [expr {[::mean [lmap pin $pins {dict get $arrival $pin}]] - $target}]
        if {$offset > -$::tolerance / 2.0} {
            continue
        }
        set later_hold  1.0
        set later_setup 1.0
        foreach pin $pins {
            set inst [$pin getInst]
            set later_hold [expr {min($later_hold,
                [get_property [get_pins [::pin_name [$inst findITerm D]]] slack_min] - 0.05)}]
            set later_setup [expr {min($later_setup,
                [get_property [get_pins [::pin_name [$inst findITerm Q]]] slack_max] - 0.1)}]
        }
        lassign [::refit_port_buffer $driver $pins $offset [list $later_hold $later_setup 0.0] $max_loads \
            {clkbuf_2 clkbuf_4 clkbuf_8}] choice change
        if {$choice eq "" || $choice eq "removed" || $change <= 0.0} {
            continue
        }
        utl::info FLW 962 [format "%s, leaf %s of %d registers %.3f ns early, %s for %+.3f ns" $label \
            [$driver getName] [llength $pins] [expr {-$offset}] $choice $change]
        foreach pin $pins {
            dict set arrival $pin [expr {[dict get $arrival $pin] + $change}]
        }
        dict unset masters [$driver getName]
    }
    return [expr {[::mean [lmap pin $related {dict get $arrival $pin}]] - $before}]
}

# The branches below the nets given whose registers come early by more
# than the tolerance, with room to the latest arrival, each as a list of its
# net, sinks, registers and offset. A branch that does not come early is
# searched further down.
proc ::branch_plans {frontier arrival clock_mean clock_latest tolerance} {
    set plans {}
    while {[llength $frontier]} {
        set following {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT" || ![::is_repeater $cell]} {
                    continue
                }
                set out [::output_net $cell]
                if {$out eq ""} {
                    continue
                }
                set pins [::net_registers $out]
                if {[llength $pins] < 2} {
                    continue
                }
                set times [lmap pin $pins {dict get $arrival $pin}]
                set offset [expr {$clock_mean - [::mean $times]}]
                set room   [expr {$clock_latest - [tcl::mathfunc::max {*}$times]}]
                if {$offset > $tolerance && $room > $offset} {
                    lappend plans [list $out [::net_sinks $out] $pins $offset]
                } else {
                    lappend following $out
                }
            }
        }
        set frontier $following
    }
    return $plans
}

# ---- Rounds -----------------------------------------------------------------
# Each round reads the arrivals of the last extraction, balances, routes the
# changed nets again and extracts them, until a round changes nothing or the
# last round has run.
set root_net  [$block findNet core_clk]
set rounds    $::env(ROUTED_CLOCK_ROUNDS)
::extract_routed round0
for {set round 1} {$round <= $rounds} {incr round} {

    # ---- Clock mean ---------------------------------------------------------
    # Arrivals are taken from the extraction and moved by the delay of each
    # buffer added above them.
    set sinks     [::net_sinks $root_net]
    set registers [::net_registers $root_net]
    set arrival [dict create]
    foreach pin $sinks {
        dict set arrival $pin [::late_arrival $pin]
    }
    set times [lmap pin $registers {dict get $arrival $pin}]
    set clock_mean   [::mean $times]

    # The leaf nets whose register clock pins take more than
    # ROUTED_CLOCK_SLEW (ns) on the extraction, where a layout sets it
    set slow_leaves {}
    if {[info exists ::env(ROUTED_CLOCK_SLEW)]} {
        foreach pin $registers {
            if {[get_property [get_pins [::pin_name $pin]] slew_max_rise] > $::env(ROUTED_CLOCK_SLEW)} {
                lappend slow_leaves [[$pin getNet] getName]
            }
        }
        set slow_leaves [lsort -unique $slow_leaves]
    }
    set clock_latest [tcl::mathfunc::max {*}$times]
    utl::info FLW 960 [format "Round %d, extracted core_clk arrivals: %d registers, mean %.3f ns, %.3f to %.3f ns." \
        $round [llength $registers] $clock_mean [tcl::mathfunc::min {*}$times] $clock_latest]

    # ---- Tree branches ------------------------------------------------------
    # A branch is delayed only when none of its registers would pass the
    # latest arrival of the clock.
    set plans {}
    set frontier [expr {$round == 1 ? [list $root_net] : {}}]
    while {[llength $frontier]} {
        set following {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT" || ![::is_repeater $cell]} {
                    continue
                }
                set out [::output_net $cell]
                if {$out eq ""} {
                    continue
                }
                set pins [::net_registers $out]
                if {[llength $pins] < 2} {
                    continue
                }
                set times [lmap pin $pins {dict get $arrival $pin}]
                set offset [expr {$clock_mean - [::mean $times]}]
                set room   [expr {$clock_latest - [tcl::mathfunc::max {*}$times]}]
                if {$offset > $tolerance && $room > $offset} {
                    lappend plans [list $out [::net_sinks $out] $pins $offset]
                } else {
                    lappend following $out
                }
            }
        }
        set frontier $following
    }

    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # Where a layout sets ROUTED_CLOCK_DESCEND, the branches below one that
    # no buffer suits are judged in turn. A bank's capture registers once
    # lay 0.2 ns early on leaves under a branch only 0.09 ns early on the
    # whole, which no buffer could delay by so little.
    set delayed 0
    for {set index 0} {$index < [llength $plans]} {incr index} {
        lassign [lindex $plans $index] net moved pins offset
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        set label [format "%4d registers on %s early by %.3f ns" [llength $pins] [$net getName] $offset]
        lassign [::delay_loads $net $loads $pins [expr {$offset - $tolerance / 2.0}]] cell gain
        if {$cell eq "" && [info exists ::env(ROUTED_CLOCK_DESCEND)]} {
            utl::warn FLW 961 "$label, kept: no buffer is closer, the branches below are judged"
            lappend plans {*}[::branch_plans [list $net] $arrival $clock_mean $clock_latest $tolerance]
            continue
        }
        if {$cell eq ""} {
            utl::warn FLW 961 "$label, kept: no buffer is closer"
            continue
        }
        utl::info FLW 962 [format "%s, %s for %.3f ns" $label $cell $gain]
        foreach pin $moved {
            dict set arrival $pin [expr {[dict get $arrival $pin] + $gain}]
        }
        incr delayed
    }

    # ---- Port registers -----------------------------------------------------
    # A late port register moves to an earlier tree net. An early one moves
    # only when it is early by more than ROUTED_CLOCK_EARLY, and only as far
    # as its slack allows, since a later capture clock takes hold from the
    # short paths between the pixel sample registers (r25c: -0.183 ns).
    array unset ::fanout_seen
    array unset ::fanin_seen
    set port_registers {}
    foreach bterm [$block getBTerms] {
        foreach pattern {pix_valid pix_sof pix_sor pix_data* ro_ready} {
            if {[string match $pattern [$bterm getName]]} {
                lappend port_registers {*}[::fanout_registers [$bterm getNet] 0]
            }
        }
        foreach pattern {ro_valid ro_last ro_data*} {
            if {[string match $pattern [$bterm getName]]} {
                lappend port_registers {*}[::fanin_registers [$bterm getNet] 0]
            }
        }
    }
    # ---- Port clock buffers -------------------------------------------------
    # The global-route hook buffered early port registers on estimates of
    # the global routes. On the extraction, the six registers behind one such
    # buffer came 0.285 ns after the core_clk mean at ss_100C_1v60, with no
    # earlier tree net within reach, so a buffer whose registers lie off the
    # mean by more than the tolerance is sized again or taken out here. A
    # later clock takes hold from the port input, an earlier one from the
    # paths behind the registers.
    #
    # A layout may also let this size a leaf buffer of the tree itself, when
    # the leaf feeds pixel input registers alone and they lie off the mean
    # by more than ROUTED_CLOCK_LEAF_REFIT (ns). Such registers near the clock
    # pin once lay 0.21 ns before the mean behind an oversized leaf buffer,
    # with no later tree net in reach. A leaf keeps at least a clkbuf_2,
    # since a clkbuf_1 left its registers' clock edge above the slew limit.
    set leaf_refit [expr {[info exists ::env(ROUTED_CLOCK_LEAF_REFIT)] ? $::env(ROUTED_CLOCK_LEAF_REFIT) : ""}]
    set refit_pins {}
    set moved_pins {}
    set groups [dict create]
    foreach inst [lsort -unique $port_registers] {
        set pin [$inst findITerm CLK]
        if {![dict exists $arrival $pin]} {
            continue
        }
        foreach iterm [[$pin getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]
            if {[string match port_clock* $name]} {
                dict lappend groups $name $pin
            } elseif {$leaf_refit ne "" && [string match clkbuf_leaf_* $name] && [::pixel_leaf [$pin getNet]]} {
                dict lappend groups $name $pin
            }
        }
    }
    dict for {name pins} $groups {
        set buffer [$block findInst $name]
        set offset [expr {[::mean [lmap pin $pins {dict get $arrival $pin}]] - $clock_mean}]
        if {abs($offset) <= $tolerance} {
            continue
        }
        set leaf [string match clkbuf_leaf_* $name]
        if {$leaf && abs($offset) <= $leaf_refit} {
            continue
        }
        set later_hold   1.0
        set later_setup  1.0
        set earlier_hold 1.0
        foreach pin $pins {
            set inst [$pin getInst]
            set later_hold [expr {min($later_hold,
                [get_property [get_pins [::pin_name [$inst findITerm D]]] slack_min] - 0.05)}]
            set later_setup [expr {min($later_setup,
                [get_property [get_pins [::pin_name [$inst findITerm Q]]] slack_max] - 0.1)}]
            set earlier_hold [expr {min($earlier_hold,
                [get_property [get_pins [::pin_name [$inst findITerm Q]]] slack_min] - 0.05)}]
        }
        set own_name [[[lindex $pins 0] getNet] getName]
        set label [format "%d port registers on %s %s by %.3f ns" [llength $pins] $name \
            [expr {$offset > 0 ? "late" : "early"}] [expr {abs($offset)}]]
        lassign [::refit_port_buffer $buffer $pins $offset \
            [list $later_hold $later_setup $earlier_hold] $max_loads \
            [expr {$leaf ? {clkbuf_2 clkbuf_4 clkbuf_8} : ""}]] choice change
        if {$choice eq ""} {
            utl::warn FLW 961 "$label, kept: no cell or removal is closer within the room"
            continue
        }
        utl::info FLW 962 [format "%s, %s for %+.3f ns" $label $choice $change]
        foreach pin $pins {
            dict set arrival $pin [expr {[dict get $arrival $pin] + $change}]
            lappend refit_pins $pin
        }
        if {$choice eq "removed"} {
            foreach pin $pins {
                lappend moved_pins $pin $own_name
            }
        } else {
            dict unset masters $name
        }
        incr delayed
    }

    # A tree net takes at most two moved pins a round, since each slows
    # the net for the loads that it has, and a register looks for nets
    # within 80 um only, since a longer branch to it slows the whole net.
    set register_reach 80
    set taken [dict create]
    set full  {}

    foreach inst [lsort -unique $port_registers] {
        set pin [$inst findITerm CLK]
        if {![dict exists $arrival $pin] || $pin in $refit_pins} {
            continue
        }
        set offset [expr {[dict get $arrival $pin] - $clock_mean}]
        set own_name [[$pin getNet] getName]
        if {$offset < -$early_bound} {
            # An early register moves later only by what the hold slack at
            # its input and the setup slack at its output leave.
            set data [$inst findITerm D]
            set loads [llength [lmap iterm [[$pin getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$data eq "NULL" || $loads < 2} {
                continue
            }
            set room [expr {min([get_property [get_pins [::pin_name $data]] slack_min] - 0.05,
                                [get_property [get_pins [::pin_name [$inst findITerm Q]]] slack_max] - 0.1)}]
            set label [format "%s early by %.3f ns, %.3f ns of room" [::pin_name $pin] [expr {-$offset}] $room]
            if {$room < $tolerance} {
                utl::warn FLW 961 "$label, kept: no room"
                continue
            }
            lassign [::move_clock_pin $pin $offset $register_reach $tolerance $arrival $max_loads $room $full] \
                net change removed
            if {$net eq ""} {
                utl::warn FLW 961 "$label, kept: no tree net within reach and room is closer"
                continue
            }
        } elseif {$offset > $tolerance} {
            set label [format "%s late by %.3f ns" [::pin_name $pin] $offset]
            lassign [::move_clock_pin $pin $offset $register_reach $tolerance $arrival $max_loads "" $full] \
                net change removed
            if {$net eq ""} {
                utl::warn FLW 961 "$label, kept: no tree net within reach is closer"
                continue
            }
        } else {
            continue
        }
        utl::info FLW 962 [format "%s, moved from %s to %s for %.3f ns" $label $own_name [$net getName] $change]
        dict incr taken [$net getName]
        if {[dict get $taken [$net getName]] >= 2} {
            lappend full [$net getName]
        }
        dict set arrival $pin [expr {[dict get $arrival $pin] + $change}]
        lappend moved_pins $pin $own_name
        incr delayed
    }

    # ---- Macro clock pins ---------------------------------------------------
    # An early pin gets a buffer in the first round, and a late one moves to
    # an earlier tree net. Where a layout sets ROUTED_CLOCK_MACRO_ROUNDS, an
    # early pin gets its buffer in every round, since a gate moved up a level
    # in the first round once came 0.18 ns early on the extraction. Where it
    # sets ROUTED_CLOCK_MACRO_LEAVES, the registers of a late pin that finds
    # no earlier net move later instead (::refit_macro_leaves).
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach macro $macros {
        foreach port {0 1} {
            set clock_pin [$macro findITerm clk$port]
            set related [lmap inst [::macro_registers $macro $port] {$inst findITerm CLK}]
            set related [lmap pin $related {expr {[dict exists $arrival $pin] ? $pin : [continue]}}]
            if {![llength $related] || ![dict exists $arrival $clock_pin]} {
                continue
            }
            set offset [expr {[::mean [lmap pin $related {dict get $arrival $pin}]] - [dict get $arrival $clock_pin]}]
            # A gated pin moves and is buffered at its gate's clock input,
            # which takes the same change of arrival.
            set tree_pin [::tree_pin $clock_pin]
            if {$tree_pin ne $clock_pin} {
                dict set arrival $tree_pin [::late_arrival $tree_pin]
            }
            if {$offset < -$tolerance && $tree_pin ne $clock_pin} {
                set own_name [[$tree_pin getNet] getName]
                set label [format "%s late by %.3f ns against %d registers" [::pin_name $clock_pin] \
                    [expr {-$offset}] [llength $related]]
                lassign [::raise_gate $tree_pin $clock_pin [expr {-$offset}]] net change
                if {$net ne ""} {
                    utl::info FLW 962 [format "%s, gate moved from %s to %s for %.3f ns" $label $own_name \
                        [$net getName] $change]
                    lappend moved_pins $tree_pin $own_name
                    incr delayed
                    continue
                }
            }
            if {$offset < -$tolerance} {
                set own [$tree_pin getNet]
                set own_name [$own getName]
                set label [format "%s late by %.3f ns against %d registers" [::pin_name $clock_pin] \
                    [expr {-$offset}] [llength $related]]
                lassign [::move_clock_pin $tree_pin [expr {-$offset}] 300 $tolerance $arrival $max_loads "" $full] \
                    net change removed
                if {$net eq "" && [info exists ::env(ROUTED_CLOCK_MACRO_LEAVES)]} {
                    set change [::refit_macro_leaves $related [dict get $arrival $clock_pin] $label $max_loads]
                    if {$change != 0.0} {
                        incr delayed
                        continue
                    }
                }
                if {$net eq ""} {
                    utl::warn FLW 961 "$label, kept: no tree net within reach is earlier"
                    continue
                }
                utl::info FLW 962 [format "%s, moved from %s to %s for %.3f ns" $label $own_name \
                    [$net getName] $change]
                lappend moved_pins $tree_pin $own_name
                incr delayed
                continue
            }
            if {$offset <= $tolerance} {
                continue
            }
            set label [format "%s early by %.3f ns against %d registers" [::pin_name $clock_pin] $offset \
                [llength $related]]
            if {$round > 1 && ![info exists ::env(ROUTED_CLOCK_MACRO_ROUNDS)]} {
                continue
            }
            lassign [::delay_loads [$tree_pin getNet] [list $tree_pin] [list $clock_pin] [expr {$offset - $tolerance / 2.0}]] cell gain
            if {$cell eq ""} {
                utl::warn FLW 961 "$label, kept: no buffer is closer"
                continue
            }
            utl::info FLW 962 [format "%s, %s for %.3f ns" $label $cell $gain]
            incr delayed
        }
    }

    # ---- Leaf slew ----------------------------------------------------------
    # The driver of a leaf net whose registers see too slow a clock edge
    # becomes the next larger clock buffer. A repair had left a buf_2 on six
    # readout registers, 0.162 ns at the typical corner against the clock
    # report's 0.150.
    # Nets are kept by name, since a move of this round can remove one.
    foreach name $slow_leaves {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![::is_repeater [$iterm getInst]]} {
                continue
            }
            set driver [$iterm getInst]
            set size 1
            regexp {_(\d+)$} [[$driver getMaster] getName] -> size
            set larger ""
            foreach cell $::cells {
                regexp {_(\d+)$} $cell -> cell_size
                if {$larger eq "" && $cell_size > $size} {
                    set larger $cell
                }
            }
            if {$larger eq "" || [string match *inv* [[$driver getMaster] getName]]} {
                utl::warn FLW 961 "[$net getName] has a slow clock edge, kept: no larger buffer"
                continue
            }
            $driver setDoNotTouch 0
            $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$larger]
            $driver setDoNotTouch 1
            dict unset masters [$driver getName]
            utl::info FLW 962 "[$net getName] has a slow clock edge, [$driver getName] sized up to $larger"
            incr delayed
        }
    }
    utl::info FLW 963 "Round $round balanced $delayed clock nets and pins on the extracted route."
    if {!$delayed} {
        global_route -end_incremental
        break
    }

    # ---- Route --------------------------------------------------------------
    # Only the new buffers move. Every net whose pins changed is routed
    # again.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # Nets are kept by name, since a move can remove a net that an earlier
    # move left its pins on.
    set rerouted {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend rerouted [[$iterm getNet] getName]
            }
        }
    }
    foreach {pin own_name} $moved_pins {
        lappend rerouted [[$pin getNet] getName] $own_name
    }
    foreach name [lsort -unique $rerouted] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_balance_drc.rpt -droute_end_iter 64 -verbose 1
    if {[repair_antennas]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_balance_drc.rpt -droute_end_iter 64 -verbose 1
    }
    ::extract_routed round$round
}

# ---- After ------------------------------------------------------------------
set times [lmap pin [::net_registers $root_net] {::late_arrival $pin}]
utl::info FLW 964 [format "Extracted core_clk arrivals after the balance: mean %.3f ns, %.3f to %.3f ns." \
    [::mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
