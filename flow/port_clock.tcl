# -----------------------------------------------------------------------------
# port_clock.tcl
# Clock balance of port registers and macros on global routes
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]

# Registers on the core_clk ports must lie within 2% of the period of the
# clock's mean arrival. The placement estimate of the tree stage takes every
# clock wire for met3 and saw the pixel registers balanced, while their long
# branches along the top edge came 0.2 ns early once routed. The global
# routes give the arrivals within about 15 ps of extraction, so the balance
# is made here. Each leaf net whose port registers come early by more than
# the tolerance gets one clock buffer in front of them, the one of the list
# below that brings them closest to the mean. A macro clock pin that comes
# early by more than the tolerance against its own registers, as the tree
# hook judged it on the placement estimate, gets one the same way.
set port_tolerance $::env(PORT_CLOCK_TOLERANCE)
set port_cells     {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8}
set port_inputs    {pix_valid pix_sof pix_sor pix_data* ro_ready}
set port_outputs   {ro_valid ro_last ro_data*}

estimate_parasitics -global_routing

# ---- Clock mean -------------------------------------------------------------
set times {}
foreach inst [$block getInsts] {
    if {[::is_register $inst] && [::clock_root [[$inst findITerm CLK] getNet]] eq "core_clk"} {
        lappend times [::late_arrival [$inst findITerm CLK]]
    }
}
set clock_mean [::mean $times]

# ---- Early port registers ---------------------------------------------------
set port_registers {}
foreach bterm [$block getBTerms] {
    foreach pattern $port_inputs {
        if {[string match $pattern [$bterm getName]]} {
            lappend port_registers {*}[::fanout_registers [$bterm getNet] 0]
        }
    }
    foreach pattern $port_outputs {
        if {[string match $pattern [$bterm getName]]} {
            lappend port_registers {*}[::fanin_registers [$bterm getNet] 0]
        }
    }
}

set early_pins [dict create]
foreach inst [lsort -unique $port_registers] {
    set clock_pin [$inst findITerm CLK]
    if {[::clock_root [$clock_pin getNet]] ne "core_clk"} {
        continue
    }
    if {$clock_mean - [::late_arrival $clock_pin] > $port_tolerance} {
        dict lappend early_pins [$clock_pin getNet] $clock_pin
    }
}

# ---- Clock buffers ----------------------------------------------------------
# Puts one buffer of the list in front of the clock pins, at their centre,
# and keeps the one that brings their mean arrival closest to the target, or
# none if none is closer. The arrival is read at the pins, or at the timed
# pins where they differ, such as a macro pin behind its clock gate. Returns
# the cell kept and the arrival after.
proc ::buffer_clock_pins {pins target cells {timed ""}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set db     [ord::get_db]
    if {$timed eq ""} {
        set timed $pins
    }
    set before [::mean [lmap pin $timed {::late_arrival $pin}]]
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double([llength $pins] * $dbu)}]
    set y [expr {$y / double([llength $pins] * $dbu)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [lmap pin $pins {::pin_name $pin}] \
        -location [list $x $y] -buffer_name port_clock -net_name port_clock
    set buffer ""
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 970 "No clock buffer was inserted before [::pin_name [lindex $pins 0]]."
    }

    set best     ""
    set best_gap [expr {abs($before - $target)}]
    foreach cell $cells {
        $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
        estimate_parasitics -global_routing
        set gap [expr {abs([::mean [lmap pin $timed {::late_arrival $pin}]] - $target)}]
        if {$gap < $best_gap} {
            set best     $cell
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        remove_buffers [list [$buffer getName]]
        estimate_parasitics -global_routing
        return [list "" $before]
    }
    $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$best]
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -global_routing
    return [list $best [::mean [lmap pin $timed {::late_arrival $pin}]]]
}

global_route -start_incremental

# ---- Port registers ---------------------------------------------------------
set buffers 0
dict for {net pins} $early_pins {
    set before [::mean [lmap pin $pins {::late_arrival $pin}]]
    set label  [format "%3d port registers on %s at %6.3f ns against %6.3f ns" \
        [llength $pins] [$net getName] $before $clock_mean]
    lassign [::buffer_clock_pins $pins $clock_mean $port_cells] cell after
    if {$cell eq ""} {
        utl::warn FLW 971 "$label, kept: no buffer is closer"
        continue
    }
    utl::info FLW 972 [format "%s, %s to %6.3f ns" $label $cell $after]
    incr buffers
}
utl::info FLW 973 "Gave $buffers leaf nets of port registers a clock buffer."

# ---- Macro clock pins -------------------------------------------------------
set latency [dict create]
foreach inst [$block getInsts] {
    if {[::is_register $inst]} {
        dict set latency $inst [::late_arrival [$inst findITerm CLK]]
    }
}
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
        set target [::mean [lmap inst $related {dict get $latency $inst}]]
        set before [::late_arrival $clock_pin]
        if {$target - $before <= $port_tolerance} {
            continue
        }
        set label [format "%s at %6.3f ns against %6.3f ns of %d registers" \
            [::pin_name $clock_pin] $before $target [llength $related]]
        lassign [::buffer_clock_pins [list [::tree_pin $clock_pin]] $target $port_cells [list $clock_pin]] cell after
        if {$cell eq ""} {
            utl::warn FLW 974 "$label, kept: no buffer is closer"
            continue
        }
        utl::info FLW 975 [format "%s, %s to %6.3f ns" $label $cell $after]
        incr delayed
    }
}
utl::info FLW 976 "Gave $delayed macro clock pins a clock buffer."

detailed_placement
global_route -end_incremental

# ---- Repair -----------------------------------------------------------------
# The later clock at those registers moves hold at the pixel inputs and setup
# behind them, so timing is repaired again on the global routes.
if {$buffers + $delayed} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing_helper
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
