# -----------------------------------------------------------------------------
# finish_stage.tcl
# Fill clearance, checks and results of an ECO stage
# -----------------------------------------------------------------------------
read_lef $::env(TECH_VIEW_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF_IN)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set out    $::env(STAGE_OUT)

# ---- Spares -----------------------------------------------------------------
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_\w+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
utl::info EVP 701 "Spare cells held: $spares."

# ---- Fill clearance ---------------------------------------------------------
# Metal fill keeps the fill rules' distance to other shapes (space_to_non_fill
# of the platform's fill rules). Fill within that distance of a new wire or
# via on the same layer is taken out; the rest stays as it was.
set clearance [expr {round($::env(STAGE_FILL_CLEARANCE) * $dbu)}]
set bucket    [expr {10 * $dbu}]
set near      [dict create]
set shape     [odb::dbShape]
set text [open $::env(STAGE_NETS)]
set routed [split [string trim [read $text]] \n]
close $text

proc ::add_box {layer x_min y_min x_max y_max} {
    set c $::clearance
    for {set i [expr {($x_min - $c) / $::bucket}]} {$i <= ($x_max + $c) / $::bucket} {incr i} {
        for {set j [expr {($y_min - $c) / $::bucket}]} {$j <= ($y_max + $c) / $::bucket} {incr j} {
            dict lappend ::near [list $layer $i $j] [list [expr {$x_min - $c}] [expr {$y_min - $c}] \
                [expr {$x_max + $c}] [expr {$y_max + $c}]]
        }
    }
}

set layers_used [dict create]
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error EVP 702 "Net $name has no route."
    }
    set items [odb::dbWireShapeItr]
    $items begin [$net getWire]
    while {[$items next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            set x0 [expr {[$shape xMin] - [$via_box xMin]}]
            set y0 [expr {[$shape yMin] - [$via_box yMin]}]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                dict set layers_used $layer 1
                ::add_box $layer [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                    [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            dict set layers_used $layer 1
            ::add_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
utl::info EVP 703 "Layers of the routed nets: [lsort [dict keys $layers_used]]."

set removed [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    set x_min [$rect xMin]
    set y_min [$rect yMin]
    set x_max [$rect xMax]
    set y_max [$rect yMax]
    set hit 0
    for {set i [expr {$x_min / $bucket}]} {!$hit && $i <= $x_max / $bucket} {incr i} {
        for {set j [expr {$y_min / $bucket}]} {!$hit && $j <= $y_max / $bucket} {incr j} {
            if {![dict exists $near [list $layer $i $j]]} {
                continue
            }
            foreach box [dict get $near [list $layer $i $j]] {
                lassign $box b_x_min b_y_min b_x_max b_y_max
                if {$x_min < $b_x_max && $x_max > $b_x_min && $y_min < $b_y_max && $y_max > $b_y_min} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict incr removed $layer
        odb::dbFill_destroy $fill
    }
}
set out_text [open $out/fill_removed.rpt w]
dict for {layer count} $removed {
    puts $out_text [format "%-6s %6d" $layer $count]
}
close $out_text
utl::info EVP 704 "Fill shapes taken out near the new routes: [dict size $removed] layers, [tcl::mathop::+ 0 {*}[dict values $removed]] shapes."

# ---- Checks -----------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
drt::check_drc -output_file $out/drc.rpt

# ---- Results ----------------------------------------------------------------
write_db  $out/evp.odb
write_def $out/evp.def
write_verilog $out/evp.v
