# -----------------------------------------------------------------------------
# write_views.tcl
# Hand-off views of a final database, one kind a session
# -----------------------------------------------------------------------------
set step  $::env(VIEW_STEP)
set start [clock milliseconds]

# ---- Libraries --------------------------------------------------------------
# Every timing session loads one corner of the cells with the typical-only
# memory views, so that no view mixes corners.
if {$step ne "abstract"} {
    read_liberty $::env(CORNER_LIB)
    foreach lib $::env(SRAM_VIEW_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(LAYOUT_ODB)

switch $step {
    abstract {
        # ---- Abstract -------------------------------------------------------
        set block [ord::get_db_block]
        set tech  [[ord::get_db] getTech]
        set dbu   [$block getDbUnitsPerMicron]
        set die   [$block getDieArea]
        set x0    [$die xMin]
        set y0    [$die yMin]

        proc microns {value} {
            global dbu
            return [regsub {\.?0+$} [format %.4f [expr {$value / double($dbu)}]] ""]
        }

        proc rect_line {box} {
            global x0 y0
            lassign $box x1 y1 x2 y2
            return "RECT [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]\
                [microns [expr {$x2 - $x0}]] [microns [expr {$y2 - $y0}]] ;"
        }

        # Area minus holes, in slabs between the hole edges, with the boxes
        # of equal span in neighbouring slabs joined
        proc subtract_boxes {area holes} {
            lassign $area left bottom right top
            set clipped {}
            set edges [list $bottom $top]
            foreach hole $holes {
                lassign $hole x1 y1 x2 y2
                set x1 [expr {max($x1, $left)}]
                set y1 [expr {max($y1, $bottom)}]
                set x2 [expr {min($x2, $right)}]
                set y2 [expr {min($y2, $top)}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend clipped [list $x1 $y1 $x2 $y2]
                    lappend edges $y1 $y2
                }
            }
            set edges [lsort -integer -unique $edges]

            set boxes {}
            set growing {}
            foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
                set spans {}
                foreach hole $clipped {
                    lassign $hole x1 y1 x2 y2
                    if {$y1 <= $low && $y2 >= $high} {
                        lappend spans [list $x1 $x2]
                    }
                }
                set free {}
                set x $left
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span x1 x2
                    if {$x1 > $x} {
                        lappend free [list $x $x1]
                    }
                    set x [expr {max($x, $x2)}]
                }
                if {$x < $right} {
                    lappend free [list $x $right]
                }
                set next {}
                foreach span $free {
                    if {[dict exists $growing $span]} {
                        set index [dict get $growing $span]
                        lset boxes $index 3 $high
                    } else {
                        set index [llength $boxes]
                        lappend boxes [list [lindex $span 0] $low [lindex $span 1] $high]
                    }
                    dict set next $span $index
                }
                set growing $next
            }
            return $boxes
        }

        # ---- Antenna figures ------------------------------------------------
        # The shape-traced abstract is written only for the antenna figures of
        # its pins, which the tool finds by following each pin's wires to the
        # gates and diodes behind it. No other query gives them.
        set traced $::env(VIEW_WORK)/evp_traced.lef
        write_abstract_lef $traced
        set antenna [dict create]
        set source [open $traced]
        set name {}
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                break
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                continue
            } elseif {[regexp {^\s*ANTENNA} $line] && $name ne ""} {
                dict lappend antenna $name [string trim $line]
            }
        }
        close $source
        file delete $traced

        # ---- Pins -----------------------------------------------------------
        # Each pin shape is cut out of its layer's obstruction, grown by the
        # spacing that the layer keeps to wide metal (0.28 um on met2). The
        # router takes an obstruction as wide, and with the minimum spacing
        # alone it finds no access to the pin.
        set lef [open $::env(VIEW_LEF) w]
        puts $lef "VERSION 5.8 ;"
        puts $lef "BUSBITCHARS \"\[\]\" ;"
        puts $lef "DIVIDERCHAR \"/\" ;"
        puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
        puts $lef "MACRO [$block getName]"
        puts $lef "  CLASS BLOCK ;"
        puts $lef "  FOREIGN [$block getName] 0 0 ;"
        puts $lef "  ORIGIN 0 0 ;"
        puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

        set wide  [expr {max([$die dx], [$die dy])}]
        set holes [dict create]
        set terminals {}
        foreach bterm [$block getBTerms] {
            lappend terminals [list [$bterm getName] $bterm]
        }
        foreach entry [lsort -dictionary -index 0 $terminals] {
            lassign $entry name bterm
            puts $lef "  PIN $name"
            puts $lef "    DIRECTION [$bterm getIoType] ;"
            set use [$bterm getSigType]
            if {$use ni {SIGNAL ANALOG POWER GROUND CLOCK}} {
                set use SIGNAL
            }
            puts $lef "    USE $use ;"
            if {[dict exists $antenna $name]} {
                foreach line [dict get $antenna $name] {
                    puts $lef "    $line"
                }
            }
            set shapes 0
            foreach bpin [$bterm getBPins] {
                set layers [dict create]
                foreach box [$bpin getBoxes] {
                    dict lappend layers [[$box getTechLayer] getName] $box
                }
                puts $lef "    PORT"
                dict for {layer boxes} $layers {
                    set space [[$tech findLayer $layer] getSpacing $wide]
                    puts $lef "      LAYER $layer ;"
                    foreach box $boxes {
                        puts $lef "        [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
                        dict lappend holes $layer [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
                        incr shapes
                    }
                }
                puts $lef "    END"
            }
            if {!$shapes} {
                puts "write_views: pin $name has no shape, so the abstract would not place it"
                exit 1
            }
            puts $lef "  END $name"
        }

        # ---- Obstructions ---------------------------------------------------
        # li1 to met4 are closed over the whole die, because the routes to the
        # pins cross the margin, some of them on met3 at the edge and over
        # other pins. met5 is closed over the core alone, so that the
        # chip grid can reach the ends of the supply straps in the margin.
        # Cut layers need no obstruction, since a via needs both its metals.
        set core     [$block getCoreArea]
        set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
        set covers   [list li1 $die_box met1 $die_box met2 $die_box met3 $die_box met4 $die_box met5 $core_box]

        puts $lef "  OBS"
        set counts {}
        foreach {layer area} $covers {
            set boxes [subtract_boxes $area [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]]
            puts $lef "    LAYER $layer ;"
            foreach box $boxes {
                puts $lef "      [rect_line $box]"
            }
            lappend counts "$layer [llength $boxes]"
        }
        puts $lef "  END"
        puts $lef "END [$block getName]\n\nEND LIBRARY"
        close $lef
        puts "write_views: obstruction boxes [join $counts {, }]"

        # ---- Netlist --------------------------------------------------------
        # Fill and tap cells have no Liberty and no signal pin, so the netlist
        # leaves them out. Decap cells stay.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[regexp {__(fill|tapvpwrvgnd)_\d+$} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
        set written [list $::env(VIEW_LEF) $::env(VIEW_NETLIST)]
    }

    spef {
        # ---- Parasitics -----------------------------------------------------
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(VIEW_SPEF)
        set written [list $::env(VIEW_SPEF)]
    }

    sdc {
        # ---- Constraints ----------------------------------------------------
        # The mode file is read as sign-off reads it, behind the tree and on
        # extracted wires, so that the port budgets resolve to register clock
        # pins. write_sdc then gives the values without the helper.
        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        read_sdc constraints/evp_$::env(VIEW_MODE).sdc
        set_propagated_clock [all_clocks]
        write_sdc -digits 6 $::env(VIEW_SDC)
        set written [list $::env(VIEW_SDC)]
    }

    liberty {
        # ---- Timing model ---------------------------------------------------
        # The driving cells come out of the constraints first, because the
        # model would count the drive of the clock ports into every arc.
        set source [open $::env(VIEW_SDC)]
        set kept {}
        set dropped 0
        foreach line [split [read $source] \n] {
            if {[string match set_driving_cell* $line]} {
                incr dropped
                continue
            }
            lappend kept $line
        }
        close $source
        if {!$dropped} {
            puts "write_views: no set_driving_cell in $::env(VIEW_SDC), so it is not a mode file of evp"
            exit 1
        }
        set undriven $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_SDC)]]_undriven.sdc
        set target [open $undriven w]
        puts $target [join $kept \n]
        close $target

        read_sdc $undriven
        read_spef $::env(VIEW_SPEF)
        write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name evp $::env(VIEW_LIBERTY)
        puts "write_views: $dropped driving cells left out of the model's constraints"
        set written [list $::env(VIEW_LIBERTY)]
    }

    default {
        puts "write_views: unknown step '$step'"
        exit 1
    }
}

puts [format "write_views: %s in %.1f s" [join $written ", "] [expr {([clock milliseconds] - $start) / 1000.0}]]
