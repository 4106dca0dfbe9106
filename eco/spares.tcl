# -----------------------------------------------------------------------------
# spares.tcl
# Spare-cell field sown into the routed compact layout
# -----------------------------------------------------------------------------
set out_dir $::env(SPARES_OUT)
file mkdir $out_dir

read_db $::env(SPARES_START_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---- Group make-up ----------------------------------------------------------
# Kind, master and input pins of each cell of a group. The tie cell comes
# first, so that it is legalized before the gates that crowd it.
set group_cells {
    tie     sky130_fd_sc_hd__conb_1  {}
    nand2_0 sky130_fd_sc_hd__nand2_1 {A B}
    nand2_1 sky130_fd_sc_hd__nand2_1 {A B}
    nor2_0  sky130_fd_sc_hd__nor2_1  {A B}
    nor2_1  sky130_fd_sc_hd__nor2_1  {A B}
    and2    sky130_fd_sc_hd__and2_1  {A B}
    inv     sky130_fd_sc_hd__inv_1   {A}
    mux2    sky130_fd_sc_hd__mux2_1  {A0 A1 S}
}
set group_count  $::env(SPARES_GROUPS)
set reach        [expr {$::env(SPARES_REACH) * $dbu}]

# ---- Logic cells ------------------------------------------------------------
proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
        continue
    }
    lappend logic $inst
}
utl::info EVP 501 "Logic cells: [llength $logic]."

# Units by the leading name of their registers; lanes of the bins, the window
# and the common mode each count as a unit of their own.
proc ::unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_bin\[\d+\])\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_window\.ev_valid\[(\d+)\]} $name -> lane]} {
        return "u_window\[$lane\]"
    }
    if {[regexp {^u_window\.ev_energy\[(\d+)\]} $name -> bit]} {
        return "u_window\[[expr {$bit / 16}]\]"
    }
    if {[regexp {^u_common_mode\.g_subtract\[(\d+)\]\.} $name -> lane]} {
        return "u_common_mode\[$lane\]"
    }
    if {[regexp {^((?:g_\w+\[\d+\])|(?:u_\w+))\.} $name -> unit]} {
        return $unit
    }
    return ""
}

set unit_points [dict create]
foreach inst $logic {
    set unit [::unit_of [$inst getName]]
    if {$unit ne ""} {
        dict lappend unit_points $unit [::centre $inst]
    }
}

# ---- Seeds ------------------------------------------------------------------
# One group at each lane's compare_valid register, which the ABORT fix
# reconnects.
proc ::mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# The cell nearest the mean, so that a target never falls on a macro
proc ::middle_cell {points} {
    lassign [::mean_point $points] x y
    set best inf
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best   $distance
            set middle $point
        }
    }
    return $middle
}

proc ::nearest {targets point} {
    set best inf
    foreach target $targets {
        set distance [expr {hypot([lindex $target 0] - [lindex $point 0], [lindex $target 1] - [lindex $point 1])}]
        set best [expr {min($best, $distance)}]
    }
    return $best
}

# Synthesis names the register by its flop type, whose reset polarity
# depends on how the reset reaches it, so any type is taken.
set compare_valid [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_bin\\?\[(\d)\\?\]\.u_bin\.compare_valid\$_DFF} [$inst getName] -> lane]} {
        dict set compare_valid $lane $inst
    }
}
set lane_targets {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $compare_valid $lane]} {
        utl::error EVP 502 "No compare_valid register of lane $lane."
    }
    lappend lane_targets [::centre [dict get $compare_valid $lane]]
}

# ---- Groups in proportion to the cells --------------------------------------
# The core is cut into tiles, each tile gets its share of the groups by
# largest remainder, and a tile with several splits its cells by x.
set tile  [expr {$::env(SPARES_TILE) * $dbu}]
set tiles [dict create]
foreach inst $logic {
    lassign [::centre $inst] x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y]
}

# With seeds given, as SPARES_SEED_SHARE asks, the quota of a tile is its
# share of the whole field less the seeds that lie in it, and the groups
# left are shared over those quotas. A region then takes no more groups
# than its cells' share, seeds included, but for the rounding.
proc ::proportional {tiles count total {seeds {}}} {
    set quotas [dict create]
    set sum    0.0
    dict for {key points} $tiles {
        set quota [expr {double($count) * [llength $points] / $total}]
        if {[llength $seeds]} {
            set quota [expr {double($count + [llength $seeds]) * [llength $points] / $total}]
            foreach seed $seeds {
                lassign $seed x y
                if {[list [expr {$x / $::tile}] [expr {$y / $::tile}]] eq $key} {
                    set quota [expr {$quota - 1.0}]
                }
            }
            set quota [expr {max($quota, 0.0)}]
        }
        dict set quotas $key $quota
        set sum [expr {$sum + $quota}]
    }
    set shares {}
    set given  0
    dict for {key quota} $quotas {
        if {[llength $seeds] && $sum > 0} {
            set quota [expr {$quota * $count / $sum}]
        }
        set whole [expr {int($quota)}]
        incr given $whole
        lappend shares [list $key $whole [expr {$quota - $whole}]]
    }
    set shares [lsort -real -decreasing -index 2 $shares]
    for {set index 0} {$given < $count} {incr index} {
        lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
        incr given
    }
    set targets {}
    foreach share [lsort -index 0 $shares] {
        lassign $share key parts
        if {$parts == 0} {
            continue
        }
        set points [lsort -integer -index 0 [dict get $tiles $key]]
        set size   [expr {double([llength $points]) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {int(round($part * $size))}]
            set last  [expr {int(round(($part + 1) * $size)) - 1}]
            lappend targets [::middle_cell [lrange $points $first $last]]
        }
    }
    return $targets
}

# Units that the field leaves further than the reach get a group at their
# centre, and the rest of the field is shared out again, until none is left.
set seeds $lane_targets
for {set round 0} {$round < 8} {incr round} {
    if {[info exists ::env(SPARES_SEED_SHARE)] && $::env(SPARES_SEED_SHARE) eq "1"} {
        set targets [concat $seeds [::proportional $tiles [expr {$group_count - [llength $seeds]}] [llength $logic] \
            $seeds]]
    } else {
        set targets [concat $seeds [::proportional $tiles [expr {$group_count - [llength $seeds]}] [llength $logic]]]
    }
    set missed 0
    foreach unit [lsort [dict keys $unit_points]] {
        set point [::middle_cell [dict get $unit_points $unit]]
        if {[::nearest $targets $point] > $reach} {
            lappend seeds $point
            incr missed
        }
    }
    if {!$missed} {
        break
    }
}
set seeded [llength $seeds]
utl::info EVP 504 "Groups: [llength $targets] ($seeded seeded, [expr {[llength $targets] - $seeded}] by cell count)."

# ---- Free sites -------------------------------------------------------------
# The fill cells give way, and the start cells bound the free intervals of
# each row.
remove_fillers
set shape   [odb::dbShape]
set met1    [[$db getTech] findLayer met1]
set rows    [$block getRows]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set row_y0      [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]

proc ::row_index {y} {
    return [expr {($y - $::row_y0) / $::row_height}]
}

# Free intervals of each row, in sites
set free [dict create]
foreach row $rows {
    set box   [$row getBBox]
    set index [::row_index [$box yMin]]
    dict lappend free $index [list [expr {[$box xMin] / $site_width}] [expr {[$box xMax] / $site_width}]]
    dict set row_of $index $row
}

proc ::cut {intervals from to} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end
        if {$to <= $start || $from >= $end} {
            lappend result $interval
            continue
        }
        if {$from > $start} {
            lappend result [list $start $from]
        }
        if {$to < $end} {
            lappend result [list $to $end]
        }
    }
    return $result
}

proc ::block_box {x_min y_min x_max y_max} {
    set first [expr {max(0, [::row_index $y_min])}]
    set last  [::row_index [expr {$y_max - 1}]]
    set from  [expr {$x_min / $::site_width}]
    set to    [expr {($x_max + $::site_width - 1) / $::site_width}]
    for {set index $first} {$index <= $last} {incr index} {
        if {[dict exists $::free $index]} {
            dict set ::free $index [::cut [dict get $::free $index] $from $to]
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    ::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Areas where an earlier attempt left the tie nets unroutable (SPARES_AVOID,
# boxes in um) take no spare.
if {[info exists ::env(SPARES_AVOID)] && [file exists $::env(SPARES_AVOID)]} {
    set text [open $::env(SPARES_AVOID)]
    foreach line [split [string trim [read $text]] \n] {
        if {[llength $line] == 4} {
            lassign [lmap value $line {expr {round($value * $dbu)}}] x_min y_min x_max y_max
            ::block_box $x_min $y_min $x_max $y_max
            utl::info EVP 510 "No spares in $line."
        }
    }
    close $text
}

# Met1 tracks that held wires and vias cover, by row and track in the row.
# A pin of a spare can be reached only on a track that crosses its li1 shape
# and is free over it, since the held wiring cannot give way.
set track_pitch [expr {$row_height / 8}]
set band        [expr {$track_pitch * 17 / 20}]
set covered     [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $met1} {
            continue
        }
        set first [expr {max(0, ([$shape yMin] - $row_y0 - $track_pitch / 2 - $band) / $track_pitch + 1)}]
        set last  [expr {([$shape yMax] - $row_y0 - $track_pitch / 2 + $band) / $track_pitch}]
        for {set track $first} {$track <= $last} {incr track} {
            dict lappend covered [list [expr {$track / 8}] [expr {$track % 8}]] [list [$shape xMin] [$shape xMax]]
        }
    }
}
dict for {key spans} $covered {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {[llength $merged] && $start <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
        } else {
            lappend merged $span
        }
    }
    dict set covered $key [list [lmap span $merged {lindex $span 0}] $merged]
}

proc ::track_free {index track from to} {
    set key [list $index $track]
    if {![dict exists $::covered $key]} {
        return 1
    }
    lassign [dict get $::covered $key] starts spans
    set at [lsearch -bisect -integer $starts $to]
    return [expr {$at < 0 || [lindex $spans $at 1] < $from}]
}

# Tracks in the row that cross each input pin, for both row orientations
set pin_tracks [dict create]
foreach {kind master_name pins} $group_cells {
    set master [$db findMaster $master_name]
    if {$kind eq "tie"} {
        set pins LO
    }
    foreach orient {R0 MX} {
        set reach_list {}
        foreach pin $pins {
            set x_min inf
            set x_max -inf
            set tracks {}
            foreach mpin [[$master findMTerm $pin] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "li1"} {
                        continue
                    }
                    set y_min [$box yMin]
                    set y_max [$box yMax]
                    if {$orient eq "MX"} {
                        lassign [list [expr {$row_height - $y_max}] [expr {$row_height - $y_min}]] y_min y_max
                    }
                    for {set track 1} {$track < 7} {incr track} {
                        set y [expr {$track_pitch / 2 + $track * $track_pitch}]
                        if {$y >= $y_min && $y <= $y_max} {
                            lappend tracks [list $track [$box xMin] [$box xMax]]
                        }
                    }
                }
            }
            lappend reach_list $tracks
        }
        dict set pin_tracks $master_name $orient $reach_list
    }
}

proc ::reachable {master_name orient index left} {
    set margin [expr {$::site_width / 2}]
    foreach tracks [dict get $::pin_tracks $master_name $orient] {
        set found 0
        foreach entry $tracks {
            lassign $entry track x_min x_max
            if {[::track_free $index $track [expr {$left + $x_min - $margin}] [expr {$left + $x_max + $margin}]]} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# ---- Sowing -----------------------------------------------------------------
# Each cell takes the free position nearest its group's target from which
# every input pin can be reached, the tie cell first and with a spare site on
# each side; the other gates follow the tie.
proc ::take {master_name x y sites pad} {
    set target_row  [::row_index $y]
    set target_site [expr {$x / $::site_width}]
    set best {}
    set best_cost inf
    for {set step 0} {$step < 300} {incr step} {
        if {$step * $::row_height > $best_cost} {
            break
        }
        foreach index [lsort -unique [list [expr {$target_row - $step}] [expr {$target_row + $step}]]] {
            if {![dict exists $::free $index]} {
                continue
            }
            set orient [[dict get $::row_of $index] getOrient]
            foreach interval [dict get $::free $index] {
                lassign $interval start end
                set low  [expr {$start + $pad}]
                set high [expr {$end - $pad - $sites}]
                if {$high < $low} {
                    continue
                }
                set first [expr {max($low, min($high, $target_site))}]
                for {set shift 0} {$first - $shift >= $low || $first + $shift <= $high} {incr shift} {
                    set cost [expr {($shift + abs($first - $target_site)) * $::site_width + $step * $::row_height}]
                    if {$cost >= $best_cost} {
                        break
                    }
                    foreach left [lsort -unique [list [expr {$first - $shift}] [expr {$first + $shift}]]] {
                        if {$left < $low || $left > $high} {
                            continue
                        }
                        if {[::reachable $master_name $orient $index [expr {$left * $::site_width}]]} {
                            set best_cost [expr {abs($left - $target_site) * $::site_width + $step * $::row_height}]
                            set best [list $index $left]
                        }
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best index left
    dict set ::free $index [::cut [dict get $::free $index] [expr {$left - $pad}] [expr {$left + $sites + $pad}]]
    return $best
}

set spares {}
set group 0
foreach target $targets {
    lassign $target x y
    set tag [format "spare_g%03d" $group]
    foreach {kind master_name pins} $group_cells {
        set master [$db findMaster $master_name]
        set sites  [expr {[$master getWidth] / $site_width}]
        set pad    [expr {$kind eq "tie" ? 1 : 0}]
        set place  [::take $master_name $x $y $sites $pad]
        if {$place eq ""} {
            utl::error EVP 507 "No free sites for ${tag}_$kind."
        }
        lassign $place index left
        set row  [dict get $row_of $index]
        set inst [odb::dbInst_create $block $master ${tag}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$left * $site_width}] [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        lappend spares $inst
        if {$kind eq "tie"} {
            lassign [::centre $inst] x y
        }
    }
    incr group
}

check_placement -verbose
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ---- Tie nets ---------------------------------------------------------------
# Each group's inputs hang on the LO pin of its own tie cell. Outputs stay
# open, and every spare is held against repairs.
set tie_nets {}
for {set group 0} {$group < [llength $targets]} {incr group} {
    set tag [format "spare_g%03d" $group]
    set net [odb::dbNet_create $block ${tag}_lo]
    $net setSigType SIGNAL
    [[$block findInst ${tag}_tie] findITerm LO] connect $net
    foreach {kind master_name pins} $group_cells {
        foreach pin $pins {
            [[$block findInst ${tag}_$kind] findITerm $pin] connect $net
        }
    }
    $net setDoNotTouch 1
    lappend tie_nets ${tag}_lo
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect

# ---- Field report -----------------------------------------------------------
set out [open $out_dir/spares.rpt w]
puts $out [format "%-12s %-10s %10s %10s" Group Kind "X (um)" "Y (um)"]
set area 0.0
foreach inst $spares {
    regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> tag kind
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    puts $out [format "%-12s %-10s %10.2f %10.2f" $tag $kind \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $out
set spread 0.0
set moved 0.0
set group 0
foreach target $targets {
    lassign [::centre [$block findInst [format "spare_g%03d_tie" $group]]] x y
    set moved [expr {max($moved, hypot($x - [lindex $target 0], $y - [lindex $target 1]) / $dbu)}]
    incr group
}
set out [open $out_dir/targets.rpt w]
set group 0
foreach target $targets {
    lassign [::centre [$block findInst [format "spare_g%03d_tie" $group]]] x y
    puts $out [format "spare_g%03d %10.2f %10.2f %10.2f %10.2f %8.1f" $group [expr {[lindex $target 0] / double($dbu)}] \
        [expr {[lindex $target 1] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1]) / $dbu}]]
    incr group
}
close $out
utl::info EVP 508 [format "Largest distance of a tie cell from its target: %.1f um." $moved]
foreach inst $spares {
    regexp {^(spare_g\d+)_} [$inst getName] -> tag
    lassign [::centre $inst] x y
    lassign [::centre [$block findInst ${tag}_tie]] tie_x tie_y
    set spread [expr {max($spread, hypot($x - $tie_x, $y - $tie_y) / $dbu)}]
}
utl::info EVP 506 [format "Largest distance of a spare from its group's tie cell: %.1f um." $spread]
set out [open $out_dir/coverage.rpt w]
puts $out [format "%-22s %10s" Unit "Group (um)"]
set ties [lmap inst $spares {expr {[string match *_tie [$inst getName]] ? [::centre $inst] : [continue]}}]
set worst 0.0
foreach unit [lsort [dict keys $unit_points]] {
    set distance [expr {[::nearest $ties [::middle_cell [dict get $unit_points $unit]]] / $dbu}]
    set worst [expr {max($worst, $distance)}]
    puts $out [format "%-22s %10.1f" $unit $distance]
}
close $out
utl::info EVP 509 [format "Largest distance of a unit's middle cell from a group: %.1f um." $worst]
set logic_area 0.0
foreach inst $logic {
    set box [$inst getBBox]
    set logic_area [expr {$logic_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
}
utl::info EVP 505 [format "Spare field: %d groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of logic." \
    [llength $targets] [llength $spares] $area [expr {100.0 * $area / $logic_area}] $logic_area]

set out [open $out_dir/route_nets.txt w]
puts $out [join $tie_nets \n]
close $out

write_db $out_dir/sown.odb
write_def $out_dir/sown.def
