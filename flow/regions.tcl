# -----------------------------------------------------------------------------
# regions.tcl
# Holds each table's correction lanes under it
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Tables -----------------------------------------------------------------
set table_boxes {}
set bank_boxes  {}
set bank_tops   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_sram_* $master]} {
        continue
    }
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 980 "No table or bank index in the macro name [$inst getName]."
    }
    if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        dict set table_boxes $index [$inst getBBox]
    } else {
        lappend bank_boxes [$inst getBBox]
        lappend bank_tops [[$inst getBBox] yMax]
    }
}
if {[lsort -integer [dict keys $table_boxes]] ne {0 1 2 3}} {
    utl::error FLW 981 "Expected tables 0 to 3, found [dict keys $table_boxes]."
}

# ---- Lane registers ---------------------------------------------------------
# Lane i reads table i/2. Only the registers and the clock gate keep the
# lane's name after flat synthesis. The flow sources this file inside a
# proc, so the owner map that the cone search shares is global.
set ::lane_owner [dict create]
set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp {^g_correct\\?\[(\d+)\\?\]\.u_correct\.} [$inst getName] -> lane]} {
        dict set ::lane_owner $inst $lane
        set lane_count [expr {max($lane_count, $lane + 1)}]
    }
}
if {$lane_count != 8} {
    utl::error FLW 982 "Expected correction lanes 0 to 7, found $lane_count."
}

# ---- Lane logic -------------------------------------------------------------
# A gate joins a lane when everything that it drives, through other gates,
# ends in that lane's registers. Gates shared with other units stay free.
proc ::lane_of {inst} {
    if {[dict exists $::lane_owner $inst]} {
        return [dict get $::lane_owner $inst]
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set ::lane_owner $inst -1
        return -1
    }
    set found ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            set found -1
            break
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set lane [::lane_of [$sink getInst]]
            if {$lane eq ""} {
                continue
            }
            if {$lane == -1 || ($found ne "" && $found != $lane)} {
                set found -1
                break
            }
            set found $lane
        }
        if {$found == -1} {
            break
        }
    }
    dict set ::lane_owner $inst $found
    return $found
}

set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set lane [::lane_of $inst]
    if {$lane ne "" && $lane >= 0} {
        dict lappend members [expr {$lane / 2}] $inst
    }
}

# ---- Regions ----------------------------------------------------------------
# Each region spans its table's width and the logic band below it. A strip
# is left free at both edges of the band, under the table and over the bank,
# because the placer keeps other cells out of a region, and the read capture
# of those macros and its repair buffers must stand within 100 um of their
# pins. With CORRECTION_REGION_SPREAD, a region widens sideways to the middle
# of the gap to the next table, or to the core's edge, but never under the
# opening between tables that face each other across the centre.
set halo          [expr {round(10.0 * $dbu)}]
set capture_strip [expr {round(24.0 * $dbu)}]
set spread        $::env(CORRECTION_REGION_SPREAD)
set core          [$block getCoreArea]
set tables        [lsort -integer [dict keys $table_boxes]]
set opening       [expr {[llength $tables] / 2}]
set band_lo       ""
set band_hi       ""
foreach table $tables {
    set box [dict get $table_boxes $table]
    set bottom 0
    foreach top $bank_tops {
        if {$top < [$box yMin]} {
            set bottom [expr {max($bottom, $top)}]
        }
    }
    set x_lo [$box xMin]
    set x_hi [$box xMax]
    set y_lo [expr {$bottom + $halo + $capture_strip}]
    set y_hi [expr {[$box yMin] - $halo - $capture_strip}]
    set band_lo $y_lo
    set band_hi $y_hi
    if {$spread} {
        if {$table == 0} {
            set x_lo [$core xMin]
        } elseif {$table != $opening} {
            set x_lo [expr {([[dict get $table_boxes [expr {$table - 1}]] xMax] + [$box xMin]) / 2}]
        }
        if {$table == [lindex $tables end]} {
            set x_hi [$core xMax]
        } elseif {$table != $opening - 1} {
            set x_hi [expr {([$box xMax] + [[dict get $table_boxes [expr {$table + 1}]] xMin]) / 2}]
        }
    }

    set region [odb::dbRegion_create $block correction_table_$table]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_lo $y_lo $x_hi $y_hi
    set span [expr {double($x_hi - $x_lo) * ($y_hi - $y_lo)}]

    # A widened region also takes its half of the table row beside it, clear
    # of the table's halo and capture strip, where the port 1 read data of
    # the odd lane comes round the table.
    if {$spread} {
        set sides [list [list $x_lo [expr {[$box xMin] - $halo - $capture_strip}]] \
                        [list [expr {[$box xMax] + $halo + $capture_strip}] $x_hi]]
        foreach side $sides {
            lassign $side side_lo side_hi
            if {$side_hi - $side_lo > $capture_strip} {
                odb::dbBox_create $region $side_lo $y_hi $side_hi [expr {[$box yMax] - $halo}]
                set span [expr {$span + double($side_hi - $side_lo) * ([$box yMax] - $halo - $y_hi)}]
            }
        }
    }
    set group [odb::dbGroup_create $region correction_table_$table]
    set area 0
    foreach inst [dict get $members $table] {
        $group addInst $inst
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    utl::info FLW 983 [format "Region of table %d: %.1f x %.1f um at (%.1f, %.1f), %.3f mm2, %d cells, %.0f um2." \
        $table [expr {($x_hi - $x_lo) / double($dbu)}] [expr {($y_hi - $y_lo) / double($dbu)}] \
        [expr {$x_lo / double($dbu)}] [expr {$y_lo / double($dbu)}] [expr {$span / $dbu / $dbu / 1e6}] \
        [llength [dict get $members $table]] [expr {$area / double($dbu) / $dbu}]]
}

# ---- Centre region ----------------------------------------------------------
# Common mode, window and binning share one region: the opening between the
# two middle tables, from the capture strip over bank row B up to the tables'
# tops, and the centre gap between the two middle bank columns, from the foot
# of the lowest of CENTRE_GAP_ROWS bank rows up to the band. Their registers
# keep their unit's name, and a gate joins when all its loads end in them.
if {$::env(CENTRE_REGION)} {
    set ::centre_owner [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^($::env(CENTRE_UNITS))" [$inst getName]]} {
            dict set ::centre_owner $inst 1
        }
    }

    proc ::centre_of {inst} {
        if {[dict exists $::centre_owner $inst]} {
            return [dict get $::centre_owner $inst]
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            dict set ::centre_owner $inst 0
            return 0
        }
        set found ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                set found 0
                break
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set owner [::centre_of [$sink getInst]]
                if {$owner eq ""} {
                    continue
                }
                if {$owner == 0} {
                    set found 0
                    break
                }
                set found 1
            }
            if {$found eq "0"} {
                break
            }
        }
        dict set ::centre_owner $inst $found
        return $found
    }

    set left   [dict get $table_boxes [expr {$opening - 1}]]
    set right  [dict get $table_boxes $opening]
    set middle [expr {([$left xMax] + [$right xMin]) / 2}]
    set rows   [lsort -real -decreasing -unique $bank_tops]
    set lowest [lindex $rows [expr {$::env(CENTRE_GAP_ROWS) - 1}]]
    set gap_lo [$core xMin]
    set gap_hi [$core xMax]
    set foot   [$core yMax]
    foreach box $bank_boxes {
        if {[$box yMax] < $lowest} {
            continue
        }
        if {[$box xMax] <= $middle} {
            set gap_lo [expr {max($gap_lo, [$box xMax])}]
        } else {
            set gap_hi [expr {min($gap_hi, [$box xMin])}]
        }
        set foot [expr {min($foot, [$box yMin])}]
    }

    # With CENTRE_GAP_CHANNEL, the gap also takes the channel below its foot,
    # down to the halo of the next bank row.
    if {$::env(CENTRE_GAP_CHANNEL)} {
        set below [$core yMin]
        foreach top $bank_tops {
            if {$top < $foot} {
                set below [expr {max($below, $top)}]
            }
        }
        set foot [expr {$below + $halo}]
    }
    set boxes [list \
        [list [expr {[$left xMax] + $halo}] $band_lo [expr {[$right xMin] - $halo}] [expr {[$left yMax] - $halo}]] \
        [list [expr {$gap_lo + $halo}] $foot [expr {$gap_hi - $halo}] $band_lo]]

    set region [odb::dbRegion_create $block centre]
    $region setRegionType INCLUSIVE
    set span 0
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        lassign $box x_lo y_lo x_hi y_hi
        set span [expr {$span + double($x_hi - $x_lo) * ($y_hi - $y_lo)}]
    }
    set group [odb::dbGroup_create $region centre]
    set count 0
    set area  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [::centre_of $inst] ne "1"} {
            continue
        }
        $group addInst $inst
        set master [$inst getMaster]
        incr count
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    utl::info FLW 984 [format "Centre region: %.3f mm2 in %d boxes, %d cells, %.0f um2." \
        [expr {$span / $dbu / $dbu / 1e6}] [llength $boxes] $count [expr {$area / double($dbu) / $dbu}]]

    # A partial blockage at each inner corner where the gap meets the
    # opening keeps the cell density there to CENTRE_CORNER_DENSITY percent
    # over CENTRE_CORNER_SIZE (width and height in um), since the wiring of
    # the gap and of the band turns at those corners.
    if {$::env(CENTRE_CORNER_DENSITY) < 100} {
        lassign $::env(CENTRE_CORNER_SIZE) width height
        set width  [expr {round($width * $dbu)}]
        set height [expr {round($height * $dbu)}]
        lassign [lindex $boxes 1] gap_x_lo gap_y_lo gap_x_hi gap_y_hi
        foreach {x_lo x_hi} [list [expr {$gap_x_lo - $width / 2}] [expr {$gap_x_lo + $width / 2}] \
                                 [expr {$gap_x_hi - $width / 2}] [expr {$gap_x_hi + $width / 2}]] {
            set screen [odb::dbBlockage_create $block $x_lo [expr {$gap_y_hi - $height / 2}] \
                $x_hi [expr {$gap_y_hi + $height / 2}]]
            $screen setSoft
            $screen setMaxDensity $::env(CENTRE_CORNER_DENSITY)
        }
        utl::info FLW 986 "Centre corners held to $::env(CENTRE_CORNER_DENSITY)% over $::env(CENTRE_CORNER_SIZE) um."
    }
}
