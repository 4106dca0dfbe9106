# -----------------------------------------------------------------------------
# regions.tcl
# Holds each table's correction lanes under it
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Tables -----------------------------------------------------------------
set table_boxes {}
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
# pins.
set halo          [expr {round(10.0 * $dbu)}]
set capture_strip [expr {round(24.0 * $dbu)}]
foreach table [lsort -integer [dict keys $table_boxes]] {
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

    set region [odb::dbRegion_create $block correction_table_$table]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_lo $y_lo $x_hi $y_hi
    set group [odb::dbGroup_create $region correction_table_$table]
    set area 0
    foreach inst [dict get $members $table] {
        $group addInst $inst
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    utl::info FLW 983 [format "Region of table %d: %.1f x %.1f um at (%.1f, %.1f), %d cells, %.0f um2." \
        $table [expr {($x_hi - $x_lo) / double($dbu)}] [expr {($y_hi - $y_lo) / double($dbu)}] \
        [expr {$x_lo / double($dbu)}] [expr {$y_lo / double($dbu)}] \
        [llength [dict get $members $table]] [expr {$area / double($dbu) / $dbu}]]
}
