# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock arrival by port group, memory clock pins and utilization
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/evp_func.sdc
set_propagated_clock [all_clocks]
source $::env(CLOCK_SET_RC)

# ---- Parasitics -------------------------------------------------------------
# A routed layout is extracted, a placed one estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_RCX)
    write_spef $::env(CLOCK_SPEF)
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ---- Limits -----------------------------------------------------------------
# Registers on port paths within 2% of the period of the mean arrival of
# their clock at every corner, and each macro clock pin within the same 2% of
# the mean of its own registers. Clock pins take at most 150 ps at the
# typical corner.
set port_share   0.02
set slew_limit   0.150

set failures {}
set lines    {}
proc ::midpoint {iterm} {
    set pin [get_pins [::pin_name $iterm]]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# ---- Clock means ------------------------------------------------------------
# The mean counts every rising-edge register of the clock, gated ones too,
# but no macro or clock gate.
set arrival [dict create]
set slew    [dict create]
set members [dict create core_clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![::is_register $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set root [::clock_root [$clock_pin getNet]]
    if {![dict exists $members $root]} {
        lappend failures "[$inst getName] is clocked from '$root'"
        continue
    }
    dict set arrival $inst [::midpoint $clock_pin]
    dict set slew $inst [get_property [get_pins [::pin_name $clock_pin]] slew_max_rise]
    dict lappend members $root $inst
}
foreach clock {core_clk pclk} {
    set times [lmap inst [dict get $members $clock] {dict get $arrival $inst}]
    if {![llength $times]} {
        lappend failures "$clock reaches no register"
        dict set clock_mean $clock 0.0
        continue
    }
    dict set clock_mean   $clock [::mean $times]
    dict set clock_period $clock [get_property [get_clocks $clock] period]
}

# ---- Port groups ------------------------------------------------------------
set groups {
    pixel    core_clk {pix_valid pix_sof pix_sor pix_data*}            {}
    readout  core_clk {ro_ready}                                      {ro_valid ro_last ro_data*}
    apb      pclk     {psel penable pwrite paddr* pwdata*}            {prdata* pready pslverr irq}
}

lappend lines [format "Clock arrival at %s (ns), %s" $corner [expr {$routed ? "extracted" : "placement estimate"}]]
lappend lines ""
lappend lines [format "%-10s %-9s %6s %8s %8s %8s %7s %9s %9s" \
    Group Clock Sinks Earliest Mean Latest Skew "Off mean" "Slew max"]

proc ::group_line {name clock insts} {
    upvar arrival arrival slew slew clock_mean clock_mean
    set times [lmap inst $insts {dict get $arrival $inst}]
    set slews [lmap inst $insts {dict get $slew $inst}]
    set mean  [dict get $clock_mean $clock]
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    set off   [expr {max(abs($early - $mean), abs($late - $mean))}]
    set line  [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %7.3f %9.3f %9.3f" $name $clock [llength $insts] \
        $early [::mean $times] $late [expr {$late - $early}] $off [tcl::mathfunc::max {*}$slews]]
    return [list $line $off [tcl::mathfunc::max {*}$slews]]
}

foreach clock {core_clk pclk} {
    if {[llength [dict get $members $clock]]} {
        lassign [::group_line "all" $clock [dict get $members $clock]] line off worst_slew
        lappend lines $line
    }
}

foreach {group clock inputs outputs} $groups {
    array unset ::fanout_seen
    array unset ::fanin_seen
    set insts {}
    foreach pattern $inputs {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend insts {*}[::fanout_registers [$bterm getNet] 0]
            }
        }
    }
    foreach pattern $outputs {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend insts {*}[::fanin_registers [$bterm getNet] 0]
            }
        }
    }
    set insts [lsort -unique [lmap inst $insts {expr {[dict exists $arrival $inst] ? $inst : [continue]}}]]
    if {![llength $insts]} {
        lappend failures "no registers found on the $group ports"
        continue
    }
    lassign [::group_line $group $clock $insts] line off worst_slew
    lappend lines $line
    set bound [expr {$port_share * [dict get $clock_period $clock]}]
    if {$off > $bound} {
        lappend failures [format "%s registers lie %.3f ns off the mean of %s (at most %.3f)" $group $off $clock $bound]
    }
}

# ---- Typical slew -----------------------------------------------------------
if {$corner eq "typical"} {
    dict for {inst value} $slew {
        if {$value > $slew_limit} {
            lappend failures [format "clock slew %.3f ns at %s (at most %.3f)" $value [$inst getName] $slew_limit]
        }
    }
}

# ---- Memory clock pins ------------------------------------------------------
lappend lines ""
lappend lines [format "%-45s %8s %10s %8s %8s" "Macro clock pin" Arrival Registers Offset "Off mean"]
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        incr macro_count
        set clock_pin [$inst findITerm clk$port]
        if {[$clock_pin getNet] eq "NULL" || [::clock_root [$clock_pin getNet]] ne "core_clk"} {
            lappend failures "[::pin_name $clock_pin] is not on the core_clk tree"
            continue
        }
        set related [lmap member [::macro_registers $inst $port] {
            expr {[dict exists $arrival $member] ? $member : [continue]}
        }]
        if {![llength $related]} {
            lappend failures "no registers load or capture [::pin_name $clock_pin]"
            continue
        }
        set time   [::midpoint $clock_pin]
        set target [::mean [lmap member $related {dict get $arrival $member}]]
        set offset [expr {$time - $target}]
        lappend lines [format "%-45s %8.3f %10.3f %+8.3f %+8.3f" [string map {\\ ""} [::pin_name $clock_pin]] \
            $time $target $offset [expr {$time - [dict get $clock_mean core_clk]}]]
        set bound [expr {$port_share * [dict get $clock_period core_clk]}]
        if {abs($offset) > $bound} {
            lappend failures [format "%s lies %+.3f ns off its registers (at most %.3f)" \
                [::pin_name $clock_pin] $offset $bound]
        }
    }
}
if {$macro_count != 24} {
    lappend failures "found $macro_count macro clock pins, not 24"
}

# ---- Utilization ------------------------------------------------------------
# Cells, taps and macros over the core, fill left out, as the specification
# counts it.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set dbu  [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {__(fill|decap)_} $name]} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[string match *tapvpwrvgnd* $name]} {
        dict set area taps [expr {[dict get $area taps] + $size}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $size}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
lappend lines ""
lappend lines [format "%-10s %14s" Area um2]
dict for {kind value} $area {
    lappend lines [format "%-10s %14.0f" $kind $value]
}
lappend lines [format "%-10s %14.0f" core $core_area]
lappend lines [format "Utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]

# ---- Verdict ----------------------------------------------------------------
# A port group that misses its bound is reported as open when the pending
# list holds its key, clock-port-GROUP.
set open_keys {}
set text [open $::env(PENDING_FILE)]
foreach line [split [read $text] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
        lappend open_keys $key
    }
}
close $text

lappend lines ""
set missed {}
foreach failure $failures {
    if {[regexp {^(\S+) registers lie} $failure -> group] && "clock-port-$group" in $open_keys} {
        lappend lines "open: $failure, listed as clock-port-$group"
        continue
    }
    lappend lines "FAIL: $failure"
    lappend missed $failure
}
set failures $missed
lappend lines [expr {[llength $failures] ? "clock report $corner: [llength $failures] failures" : "clock report $corner: pass"}]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
