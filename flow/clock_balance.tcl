# -----------------------------------------------------------------------------
# clock_balance.tcl
# Clock balance on the extracted route
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

# The flow sources this file inside a proc, so what the procs below share
# is global.
set block       [ord::get_db_block]
set tolerance   $::env(ROUTED_CLOCK_TOLERANCE)
set ::dbu       [$block getDbUnitsPerMicron]
set ::cells     {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8}
set ::work_dir  $::env(RESULTS_DIR)

# The tree builder and the global-route hook balance the clock on estimates.
# Extracted with the kit's rules, the compact layout's left half came 0.2 ns
# before its centre, whose clock wires run through the densest wiring, and
# the pixel registers on the left then lay 0.28 ns off the mean of core_clk.
# This step extracts the routed layout at both corners, and puts a clock
# buffer behind each tree cell whose registers come early by more than the
# tolerance, top down, then behind each early leaf net of port registers and
# each early macro clock pin, and moves each late macro clock pin to an
# earlier tree net nearby. The change of each is read from placement
# estimates before and after it, and the choice that comes closest to the
# offset is kept. The changed nets are routed again and the layout is
# extracted once more for the report.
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

# Inserts a clock buffer in front of the loads of a net, at their centre,
# and keeps the cell whose added delay on placement estimates comes closest
# to the offset, or none. The pins are the registers that it moves.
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
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [lmap load $loads {::pin_name $load}] \
        -location [list $x $y] -buffer_name routed_clock -net_name routed_clock
    set buffer [[lindex $loads 0] getNet]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            break
        }
    }
    set best     ""
    set best_gap $offset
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
    if {$best eq ""} {
        remove_buffers [list [$buffer getName]]
        return [list "" 0.0]
    }
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
    set_dont_touch [get_cells [$buffer getName]]
    return [list $best $gain]
}

# Moves a late macro clock pin to the free tree net within reach whose
# placement estimate brings it earliest by the offset, or keeps it. Returns
# the net kept and the change of its arrival.
proc ::move_pin {pin offset reach} {
    set box [$pin getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set own [$pin getNet]
    estimate_parasitics -placement
    set before [::late_arrival $pin]
    set nearby {}
    foreach net [[ord::get_db_block] getNets] {
        if {$net eq $own || [::clock_source $net] ne "core_clk"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [::is_repeater [$iterm getInst]]} {
                set driver [[$iterm getInst] getBBox]
                set distance [expr {abs([$driver xMin] - $x) + abs([$driver yMin] - $y)}]
                if {$distance <= $reach} {
                    lappend nearby [list $distance $net]
                }
            }
        }
    }
    set best     ""
    set best_gap $offset
    set change   0.0
    foreach entry [lrange [lsort -real -index 0 $nearby] 0 9] {
        set net [lindex $entry 1]
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        set shift [expr {[::late_arrival $pin] - $before}]
        if {abs($offset + $shift) < $best_gap} {
            set best     $net
            set best_gap [expr {abs($offset + $shift)}]
            set change   $shift
        }
        $pin disconnect
        $pin connect $own
    }
    if {$best ne ""} {
        $pin disconnect
        $pin connect $best
    }
    return [list $best $change]
}

::extract_routed before

# ---- Clock mean -------------------------------------------------------------
# Arrivals are taken once from the extraction and moved by the delay of
# each buffer added above them.
set root_net  [$block findNet core_clk]
set sinks     [::net_sinks $root_net]
set registers [::net_registers $root_net]
set arrival [dict create]
foreach pin $sinks {
    dict set arrival $pin [::late_arrival $pin]
}
set times [lmap pin $registers {dict get $arrival $pin}]
set clock_mean   [::mean $times]
set clock_latest [tcl::mathfunc::max {*}$times]
utl::info FLW 960 [format "Extracted core_clk arrivals: %d registers, mean %.3f ns, latest %.3f ns." \
    [llength $registers] $clock_mean $clock_latest]

# ---- Tree branches ----------------------------------------------------------
# A branch is delayed only when none of its registers would pass the latest
# arrival of the clock.
set plans {}
set frontier [list $root_net]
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
set delayed 0
foreach plan $plans {
    lassign $plan net moved pins offset
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set label [format "%4d registers on %s early by %.3f ns" [llength $pins] [$net getName] $offset]
    lassign [::delay_loads $net $loads $pins $offset] cell gain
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

# ---- Port registers ---------------------------------------------------------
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
set early [dict create]
foreach inst [lsort -unique $port_registers] {
    set pin [$inst findITerm CLK]
    if {[dict exists $arrival $pin] && $clock_mean - [dict get $arrival $pin] > $tolerance} {
        dict lappend early [$pin getNet] $pin
    }
}
dict for {net pins} $early {
    set offset [expr {$clock_mean - [::mean [lmap pin $pins {dict get $arrival $pin}]]}]
    set label [format "%4d port registers on %s early by %.3f ns" [llength $pins] [$net getName] $offset]
    lassign [::delay_loads $net $pins $pins $offset] cell gain
    if {$cell eq ""} {
        utl::warn FLW 961 "$label, kept: no buffer is closer"
        continue
    }
    utl::info FLW 962 [format "%s, %s for %.3f ns" $label $cell $gain]
    incr delayed
}

# ---- Macro clock pins -------------------------------------------------------
# An early pin gets a buffer, and a late one moves to an earlier tree net.
set moved_pins {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        set clock_pin [$macro findITerm clk$port]
        set related [lmap inst [::macro_registers $macro $port] {$inst findITerm CLK}]
        set related [lmap pin $related {expr {[dict exists $arrival $pin] ? $pin : [continue]}}]
        if {![llength $related]} {
            continue
        }
        if {![dict exists $arrival $clock_pin]} {
            continue
        }
        set offset [expr {[::mean [lmap pin $related {dict get $arrival $pin}]] - [dict get $arrival $clock_pin]}]
        if {$offset < -$tolerance} {
            set own [$clock_pin getNet]
            set label [format "%s late by %.3f ns against %d registers" [::pin_name $clock_pin] [expr {-$offset}] \
                [llength $related]]
            lassign [::move_pin $clock_pin [expr {-$offset}] [expr {300 * $::dbu}]] net change
            if {$net eq ""} {
                utl::warn FLW 961 "$label, kept: no tree net within reach is earlier"
                continue
            }
            utl::info FLW 962 [format "%s, moved from %s to %s for %.3f ns" $label [$own getName] [$net getName] $change]
            lappend moved_pins $clock_pin $own
            incr delayed
            continue
        }
        if {$offset <= $tolerance} {
            continue
        }
        set label [format "%s early by %.3f ns against %d registers" [::pin_name $clock_pin] $offset \
            [llength $related]]
        lassign [::delay_loads [$clock_pin getNet] [list $clock_pin] [list $clock_pin] $offset] cell gain
        if {$cell eq ""} {
            utl::warn FLW 961 "$label, kept: no buffer is closer"
            continue
        }
        utl::info FLW 962 [format "%s, %s for %.3f ns" $label $cell $gain]
        incr delayed
    }
}
utl::info FLW 963 "Balanced $delayed clock nets and pins on the extracted route."

# ---- Route ------------------------------------------------------------------
# Only the new buffers move. Every net whose pins changed is routed again.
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
set rerouted {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        lappend rerouted [$iterm getNet]
    }
}
foreach {pin own} $moved_pins {
    lappend rerouted [$pin getNet] $own
}
foreach net [lsort -unique $rerouted] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_balance_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_balance_drc.rpt -droute_end_iter 64 -verbose 1
}

# ---- After ------------------------------------------------------------------
::extract_routed after
set times [lmap pin $registers {::late_arrival $pin}]
utl::info FLW 964 [format "Extracted core_clk arrivals after the balance: mean %.3f ns, %.3f to %.3f ns." \
    [::mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
