# -----------------------------------------------------------------------------
# route_check.tcl
# Constraint, layout and slack checks of a routed layout
# -----------------------------------------------------------------------------
set mode    $::env(CHECK_MODE)
set pending $::env(PENDING_FILE)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ---- Open items -------------------------------------------------------------
# A failure whose key stands in the pending list is reported as open. Keys of
# sign-off's checks carry the block name (evp:slack:ITEM, * allowed), and the
# project's own keys have no colon.
set open_keys {}
set text [open $pending]
foreach line [split [read $text] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
        lappend open_keys $key
    }
}
close $text

proc ::is_open {keys candidates} {
    foreach key $keys {
        foreach candidate $candidates {
            if {[string match $key $candidate]} {
                return $key
            }
        }
    }
    return ""
}

# ---- Constraints ------------------------------------------------------------
# Every object query of the constraints must match something. The queries
# are wrapped while the SDC is read, and a -quiet one is let pass.
set ::unmatched {}
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::sdc_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
set ::clock_tree_built 1
read_sdc constraints/evp_${mode}.sdc
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$query ""
    rename ::sdc_$query ::$query
}
foreach query $::unmatched {
    lappend failures "$mode: constraint query matches nothing: $query"
}
set_propagated_clock [all_clocks]

# An unused input (paddr[1:0]) shows as an unconstrained endpoint in the
# timer's list, so input ports are taken off it.
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -no_clock -verbose}
set section ""
set unconstrained {}
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There are \d+ (unconstrained endpoints|register/latch pins with no clock)} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq "" || [string match Warning* $line]} {
        set section ""
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        continue
    }

    # The list also holds pins that only a maximum delay bounds (a reset
    # pin through the test bypass in shift mode), which the timer does time.
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        with_output_to_variable path_text {report_checks -to $pin -path_delay max -format end}
        if {[regexp {\((MET|VIOLATED)\)} $path_text]} {
            continue
        }
    }
    lappend unconstrained "$name ($section)"
}
if {[llength $unconstrained]} {
    lappend failures "$mode: [llength $unconstrained] unconstrained pins, such as [lrange $unconstrained 0 2]"
}

# ---- Layout -----------------------------------------------------------------
# The layout checks do not depend on the mode and run with the main one.
if {$mode eq "func"} {
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
        }

        # Supplies
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }

    # Macros placed, fixed, on the grid and apart
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend failures "macro [$inst getName] leaves the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % 5 || $y % 5} {
            lappend failures "macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend failures "macro [$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != 12} {
        lappend failures "found [llength $macros] macros, not 12"
    }
    if {[catch {check_placement} message]} {
        lappend failures "check_placement: $message"
    }
    foreach supply {vccd1 vssd1} {
        if {[catch {check_power_grid -net $supply} message]} {
            lappend failures "check_power_grid $supply: $message"
        }
    }

    # Unrouted nets
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        lappend failures "[llength $unrouted] nets are not routed, such as [lrange $unrouted 0 2]"
    }

    # Router markers
    if {![file exists $::env(ROUTE_DRC)]} {
        lappend failures "no router DRC report $::env(ROUTE_DRC)"
    } else {
        set text [open $::env(ROUTE_DRC)]
        set markers [regexp -all -line {^\s*violation type:} [read $text]]
        close $text
        if {$markers} {
            lappend failures "the router left $markers DRC markers"
        }
    }

    # Final database markers
    # The router's report comes before fill and any later edit of the wires,
    # so the final database is checked again by the rules that it carries,
    # the minimum hole area of met3 and met4 among them.
    file delete $::env(FINAL_DRC)
    if {[catch {drt::check_drc -output_file $::env(FINAL_DRC)} message]} {
        lappend failures "check_drc of the final database failed: $message"
    } elseif {![file exists $::env(FINAL_DRC)]} {
        lappend failures "check_drc wrote no report $::env(FINAL_DRC)"
    } else {
        set text [open $::env(FINAL_DRC)]
        set report [read $text]
        close $text
        set markers [regexp -all -line {^\s*violation type:} $report]
        set holes   [regexp -all -line {^\s*violation type: Min Hole} $report]
        if {$markers} {
            lappend failures "the final database has $markers DRC markers, $holes of them holes"
        }
    }
}

# ---- Slack ------------------------------------------------------------------
# Extraction refuses a layout with opens or shorts, and the check then fails
# on that rather than stopping before its verdict.
source $::env(LAYOUT_SET_RC)
define_process_corner -ext_model_index 0 X
set slacks {}
if {[catch {
    if {$::env(LAYOUT_RCX_DIR) eq ""} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(CHECK_SPEF)
        read_spef $::env(CHECK_SPEF)
    } else {
        foreach {corner rules} {slow rcx_max fast rcx_min} {
            extract_parasitics -ext_model_file $::env(LAYOUT_RCX_DIR)/$rules.rules
            write_spef [file rootname $::env(CHECK_SPEF)]_$corner.spef
        }
        foreach corner {slow fast} {
            read_spef -corner $corner [file rootname $::env(CHECK_SPEF)]_$corner.spef
        }
    }
} message]} {
    lappend failures "$mode: extraction failed, so slack is unchecked: $message"
} else {
    foreach {check delay corner} {setup max ss_100C_1v60 hold min ff_n40C_1v95} {
        set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
        lappend slacks [format "%s %s %.3f ns" $check $mode $slack]
        if {$slack < 0} {
            set key [::is_open $open_keys [list route-slack evp:slack evp:slack:$check/$mode/$corner]]
            if {$key eq ""} {
                lappend failures [format "%s slack %.3f ns in %s mode, not in the pending list" $check $slack $mode]
            } else {
                puts [format "open: %s slack %.3f ns in %s mode, listed as %s" $check $slack $mode $key]
            }
        }
    }
}

# ---- Verdict ----------------------------------------------------------------
foreach line $slacks {
    puts "slack: $line"
}
foreach failure $failures {
    puts "FAIL: $failure"
}
puts "route check $mode: [expr {[llength $failures] ? "[llength $failures] failures" : "pass"}]"
exit [expr {[llength $failures] > 0}]
