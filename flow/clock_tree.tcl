# -----------------------------------------------------------------------------
# clock_tree.tcl
# Memory clock balance and timing repair after the tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set reach     [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]

# A net that takes a macro pin must not delay its own loads by more than
# this (ns). An early trial hung a pin on a branch net 300 um away, whose
# slew then put 0.3 ns on the registers below it.
set load_delay 0.02

estimate_parasitics -placement

# ---- Tree coverage ----------------------------------------------------------
# Every register and every macro clock pin must hang on a tree of core_clk or
# pclk, and none on the bare port net.
set sinks  [dict create core_clk 0 pclk 0 gated 0]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set clock_pins [lmap name {clk0 clk1} {$inst findITerm $name}]
    } elseif {[::is_register $inst]} {
        set clock_pins [list [$inst findITerm CLK]]
    } else {
        continue
    }
    foreach pin $clock_pins {
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            utl::error FLW 950 "Clock pin [::pin_name $pin] is not driven by a clock tree."
        }
        set source [::clock_source $net]
        if {![dict exists $sinks $source]} {
            utl::error FLW 951 "Clock pin [::pin_name $pin] leads back to '$source'."
        }
        dict incr sinks $source
    }
}
utl::info FLW 952 "Tree sinks: [dict get $sinks core_clk] free on core_clk with [expr {2 * [llength $macros]}]\
    macro clock pins among them, [dict get $sinks gated] behind clock gates and [dict get $sinks pclk] on pclk."

# ---- Free-running tree nets -------------------------------------------------
# Candidate nets for a macro clock pin are the nets of the core_clk tree that
# no clock gate lies ahead of, since the macros run on the free clock. The
# leaf nets serve a pin that is too early and the nets one level up a pin
# that is too late. Each net is known by the mean arrival at its loads.
set latency [dict create]
foreach inst [$block getInsts] {
    if {[::is_register $inst]} {
        dict set latency $inst [::late_arrival [$inst findITerm CLK]]
    }
}
set tree_nets [dict create]
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [::clock_source $net] ne "core_clk"} {
        continue
    }
    set times {}
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend times [::late_arrival $iterm]
            lappend places [[$iterm getInst] getLocation]
        }
    }
    if {[llength $times]} {
        dict set tree_nets $net [list [::mean $times] $places]
    }
}

# The pins that stand for the loads of a tree net: the outputs of its
# buffers and the clock pins of its registers.
proc ::stage_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[::is_register $load]} {
            lappend outputs $iterm
            continue
        }
        foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
                lappend outputs $output
            }
        }
    }
    return $outputs
}

# ---- Memory clock balance ---------------------------------------------------
# The tree builder takes the macro clock pins for plain sinks at the ends of
# their branches. Each pin whose late arrival lies more than the tolerance off
# the mean of the registers that load and capture it is tried on the five
# free tree nets within reach whose loads come closest to that mean, and
# stays on whichever net, its own included, gives the smallest offset without
# delaying that net's own loads by more than the limit above.
# A pin that stays early by more than the tolerance gets a clock delay cell
# of its own, the one of the layout's list that brings it closest to its
# registers. It is kept only where that beats the pin's own net.
set ::delay_cells $::env(SRAM_CLOCK_DELAY_CELLS)

proc ::delay_pin {clock_pin target} {
    set tree_pin [::tree_pin $clock_pin]
    set before  [::late_arrival $clock_pin]
    set box [$tree_pin getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [list [::pin_name $tree_pin]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay -net_name clock_delay
    set buffer ""
    foreach iterm [[$tree_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 958 "No delay cell was inserted before [::pin_name $clock_pin]."
    }

    set db       [ord::get_db]
    set best     ""
    set best_gap [expr {abs($before - $target)}]
    foreach cell $::delay_cells {
        $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
        estimate_parasitics -placement
        set gap [expr {abs([::late_arrival $clock_pin] - $target)}]
        if {$gap < $best_gap} {
            set best     $cell
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        remove_buffers [list [$buffer getName]]
        estimate_parasitics -placement
        return $before
    }
    $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$best]
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
    return [::late_arrival $clock_pin]
}

set moved   0
set delayed 0
foreach macro $macros {
    foreach port {0 1} {
        set clock_pin [$macro findITerm clk$port]
        set related [::macro_registers $macro $port]
        if {![llength $related]} {
            utl::warn FLW 953 "No registers load or capture [::pin_name $clock_pin]."
            continue
        }
        set target [::mean [lmap inst $related {dict get $latency $inst}]]
        set before [::late_arrival $clock_pin]
        set label  [format "%-45s %6.3f ns against %6.3f ns of %3d registers" \
            [::pin_name $clock_pin] $before $target [llength $related]]
        if {abs($before - $target) <= $tolerance} {
            utl::info FLW 954 "$label, kept"
            continue
        }

        set tree_pin [::tree_pin $clock_pin]
        set box [$tree_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set own_net [$tree_pin getNet]
        # The wire from a net to the pin is taken to cost what it costs on
        # the pin's own net.
        set penalty 0.0
        if {[dict exists $tree_nets $own_net]} {
            set penalty [expr {$before - [lindex [dict get $tree_nets $own_net] 0]}]
        }
        set ranked {}
        dict for {net entry} $tree_nets {
            lassign $entry mean_latency places
            if {$net eq $own_net} {
                continue
            }
            foreach place $places {
                lassign $place x y
                if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
                    lappend ranked [list [expr {abs($mean_latency + $penalty - $target)}] $net]
                    break
                }
            }
        }

        # The gate of a gated pin adds its own delay behind the leaf net, so
        # the net one level up is tried first.
        set tried [lrange [lsort -real -index 0 $ranked] 0 4]
        if {$tree_pin ne $clock_pin && [::upper_net $tree_pin] ne ""} {
            set tried [linsert $tried 0 [list 0.0 [::upper_net $tree_pin]]]
        }
        set best     $own_net
        set best_gap [expr {abs($before - $target)}]
        foreach candidate $tried {
            set net     [lindex $candidate 1]
            set outputs [::stage_outputs $net]
            set earlier [lmap iterm $outputs {::late_arrival $iterm}]
            $tree_pin disconnect
            $tree_pin connect $net
            estimate_parasitics -placement
            set gap [expr {abs([::late_arrival $clock_pin] - $target)}]
            set delay 0.0
            foreach iterm $outputs time $earlier {
                set delay [expr {max($delay, [::late_arrival $iterm] - $time)}]
            }
            if {$gap < $best_gap && $delay <= $load_delay} {
                set best     $net
                set best_gap $gap
            }
        }
        $tree_pin disconnect
        $tree_pin connect $best
        estimate_parasitics -placement
        set after [::late_arrival $clock_pin]
        if {$best eq $own_net && $target - $after > $tolerance} {
            set after [::delay_pin $clock_pin $target]
            if {abs($after - $target) < $best_gap} {
                utl::info FLW 957 [format "%s, delayed to %6.3f ns" $label $after]
                incr delayed
                continue
            }
        }
        if {$best eq $own_net} {
            utl::warn FLW 955 "$label, kept: no tree net within reach is closer."
            continue
        }

        # A leaf buffer that served only this pin goes with its net.
        set loads 0
        foreach iterm [$own_net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            foreach iterm [$own_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            dict unset tree_nets $own_net
            odb::dbNet_destroy $own_net
        }
        utl::info FLW 954 [format "%s, moved to %s at %6.3f ns" $label [$best getName] $after]
        incr moved
    }
}
utl::info FLW 956 "Moved $moved and delayed $delayed of [expr {2 * [llength $macros]}] macro clock pins."

# ---- Port budgets -----------------------------------------------------------
# The port delays count from the mean clock arrival, which the constraints
# find only once the tree stands. SDC_FILE is no longer set in this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- Port buffers -----------------------------------------------------------
# Every signal port must meet a buffer before any logic. A setup repair once
# rebuffered the net of core_rst_n and joined the port to its synchronizer
# flop, so the nets between the ports and their buffers are kept from every
# later repair.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    $net setDoNotTouch 1
    incr port_nets
}
utl::info FLW 959 "Kept $port_nets port nets from the repairs."

# ---- Repair -----------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
