# -----------------------------------------------------------------------------
# eco.tcl
# Kit-update ECO on the frozen routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] eco_cells.tcl]

set kit_dir    $::env(ECO_KIT)
set out_dir    $::env(ECO_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# ---- Libraries and database -------------------------------------------------
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(ECO_FROZEN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Kit update -------------------------------------------------------------
set ::banned [dict create]
foreach name [::read_list $kit_dir/banned_cells.txt] {
    dict set ::banned $name 1
}
set_dont_use [::read_list $kit_dir/dont_use.txt]
source $kit_dir/set_rc.tcl

# ---- Constraints ------------------------------------------------------------
# The flow constraints leave scan_en and test_mode free, so that the repairs
# see the shift paths too.
set ::clock_tree_built 1
read_sdc constraints/evp_flow.sdc
set_propagated_clock [all_clocks]

# ---- Parasitics at the new capacitance --------------------------------------
proc ::extract_corners {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow rcx_max fast rcx_min} {
        extract_parasitics -ext_model_file $::kit_dir/$rules.rules
        write_spef $::out_dir/${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::out_dir/${tag}_$corner.spef
    }
}
::extract_corners frozen

proc ::report_round {tag} {
    set summary $::report_dir/${tag}_timing.rpt
    report_worst_slack -max -digits 3 > $summary
    report_worst_slack -min -digits 3 >> $summary
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set out [open $summary a]
            puts $out "$check $corner"
            close $out
            report_checks -path_delay $delay -scenes $corner -format slack_only >> $summary
        }
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
::report_round frozen

# ---- Banned cells before ----------------------------------------------------
proc ::report_banned {tag} {
    set counts [::count_masters [::banned_insts]]
    set out [open $::report_dir/banned_$tag.rpt w]
    puts $out [format "%-40s %6s" "Banned master ($tag)" Cells]
    foreach name [lsort [dict keys $::banned]] {
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        puts $out [format "%-40s %6d" $name $count]
    }
    puts $out [format "%-40s %6d" total [tcl::mathop::+ 0 {*}[dict values $counts]]]
    close $out
    utl::info ECO 920 "Banned instances $tag: [tcl::mathop::+ 0 {*}[dict values $counts]]"
}
::report_banned before

# ---- Start of the edits -----------------------------------------------------
# Fill and filler cells return after the route. The metal fill is not seen
# by the router, so it goes before any wire changes.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
remove_fillers
source flow/route_setup.tcl
global_route -start_incremental

set frozen_masters [::cell_masters]
set frozen_nets    [::net_signatures]

# ---- Memory clock delay cells -----------------------------------------------
# A delay cell that the tree put before an early macro clock pin is replaced
# by whichever allowed clock buffer, or none, brings the pin closest to the
# mean of its registers, as the tree step chose it.
set delay_choices {clkbuf_1 clkbuf_2 clkbuf_4}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        set clock_pin [$macro findITerm clk$port]
        set driver [::driver_pin [$clock_pin getNet]]
        if {$driver eq "NULL" || ![dict exists $::banned [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set driver [$driver getInst]
        set registers [::macro_registers $macro $port]
        set target [::mean [lmap inst $registers {::late_arrival [$inst findITerm CLK]}]]
        set best     none
        set best_gap [expr {abs([::late_arrival [$driver findITerm A]] - $target)}]
        foreach choice $delay_choices {
            $driver swapMaster [::master $choice]
            set gap [expr {abs([::late_arrival $clock_pin] - $target)}]
            if {$gap < $best_gap} {
                set best     $choice
                set best_gap $gap
            }
        }
        if {$best eq "none"} {
            remove_buffers [list [$driver getName]]
        } else {
            $driver swapMaster [::master $best]
            set_dont_touch [get_cells [$driver getName]]
        }
        utl::info ECO 930 [format "%s: delay cell %s replaced by %s, %.3f ns off its registers" \
            [::pin_name $clock_pin] [$driver getName] $best $best_gap]
    }
}

# ---- Clock tree drive -------------------------------------------------------
# Each banned cell of the tree takes the allowed cell of its function whose
# loads see the arrivals they had, edge by edge, so the skew and the offsets
# of the port registers stay. Where no single cell comes within the
# tolerance, the cell is cloned beside itself, each of the pair drives the
# loads of one side of the net and takes the allowed cell that matches its
# own loads. Cells nearer the root go first, since every cell below them
# moves with them.
set clock_choices {
    buffer   {clkbuf_8 clkbuf_4 buf_12 buf_8 buf_6 clkbuf_2 clkbuf_1}
    inverter {clkinv_8 clkinv_4 inv_12 inv_8 inv_6}
}
set clock_tolerance 0.010
# A replacement may raise the slew at its loads by at most this share over
# the frozen tree's, so that the clock pins keep their slew limit.
set ::clock_slew_tolerance 1.10
# On the extracted route, a single cell whose loads stay later than this
# (ns) is cloned.
set clock_clone_limit 0.030
set clock_entries {}
set clock_cells {}
foreach inst [::banned_insts] {
    if {[::on_clock_tree $inst]} {
        lappend clock_cells [list [::tree_depth $inst] $inst]
    }
}
set cloned 0
foreach entry [lsort -integer -index 0 $clock_cells] {
    set inst    [lindex $entry 1]
    set old     [$inst getMaster]
    set kind    [expr {[[[::output_pin $inst] getMTerm] getName] eq "Y" ? "inverter" : "buffer"}]
    set choices [dict get $clock_choices $kind]
    set target  [::pin_arrivals $inst]
    lassign [::best_master $inst $choices $target] best shift
    set clone ""
    if {abs($shift) > $clock_tolerance} {
        # Each of the pair is matched to its own loads' arrivals
        set clone [::split_loads $inst [::master [lindex $choices 0]]]
        lassign [::best_master $inst  $choices $target] own_best own_shift
        $inst swapMaster $own_best
        lassign [::best_master $clone $choices $target] clone_best clone_shift
        $clone swapMaster $clone_best
        set pair_shift [expr {abs($own_shift) > abs($clone_shift) ? $own_shift : $clone_shift}]
        if {abs($pair_shift) < abs($shift)} {
            set best  "[[$inst getMaster] getName] + [[$clone getMaster] getName]"
            set shift $pair_shift
            incr cloned
        } else {
            ::join_loads $inst $clone
            set clone ""
        }
    }
    if {$clone eq ""} {
        $inst swapMaster $best
        set best [$best getName]
    }
    lappend clock_entries [list [$inst getName] [expr {$clone ne "" ? "[$inst getName]_clone" : ""}] $kind $target]
    utl::info ECO 931 [format "%-34s %-34s -> %-60s %+.3f ns" [$inst getName] [$old getName] $best $shift]
}
utl::info ECO 936 "Replaced [llength $clock_cells] banned clock cells, $cloned of them by two cells."

# ---- Long-net drivers -------------------------------------------------------
# Strength 16 buffers and inverters on signal nets step down to strength 12.
# repair_design below rebuffers the nets that then break a limit.
foreach inst [::banned_insts] {
    if {[regexp {__(clk)?(buf|inv)_16$} [[$inst getMaster] getName] -> clock kind]} {
        $inst swapMaster [::master ${kind}_12]
    }
}

# ---- Delay cells ------------------------------------------------------------
# Hold buffers of the frozen repair go and hold is repaired again below.
# Other delay cells (port buffers that an earlier repair sized up) become
# plain buffers of the same drive.
set hold_cells {}
foreach inst [::banned_insts] {
    set name [[$inst getMaster] getName]
    if {![regexp {__(dlygate4sd|dlymetal6s|clkdlybuf4s)\d+s?_(\d)$} $name -> family drive]} {
        continue
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend hold_cells [$inst getName]
    } else {
        $inst swapMaster [::master buf_$drive]
    }
}
if {[llength $hold_cells]} {
    remove_buffers $hold_cells
}
utl::info ECO 932 "Removed [llength $hold_cells] delay cells of the hold repair."

# ---- Four-input multiplexers ------------------------------------------------
set rebuilt 0
foreach inst [::banned_insts] {
    if {[string match *__mux4_* [[$inst getMaster] getName]]} {
        ::rebuild_mux4 $inst
        incr rebuilt
    }
}
utl::info ECO 933 "Rebuilt $rebuilt mux4 cells from mux2 cells, each proved equal."

# ---- Repair at the new capacitance ------------------------------------------
# repair_design sizes its buffers, and the drivers in front of them, for the
# slew limit alone, so a long net can end up behind a buf_2. Each buffer and
# inverter that the ECO added or resized, on a net whose pins span more than
# drive_span (um), is sized again for its net before setup is repaired (r21:
# a strength 12 inverter of a lane's 1.6 mm net, stepped down from strength
# 16, became clkinv_8, buf_2 and buf_4, and its path lost 1.0 ns). Cells on
# paths with more than drive_slack (ns, a tenth of the period) are left as
# they are, because they gain nothing and the port buffers among them are
# the frozen hold repair's delay cells.
set drive_choices {
    buffer   {buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8}
    inverter {inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 clkinv_1 clkinv_2 clkinv_4 clkinv_8}
}
set drive_span      150
set drive_slack     1.0
set drive_tolerance 0.010
repair_design
set sized [::size_long_drivers $frozen_masters $drive_choices $drive_span $drive_slack $drive_tolerance \
    $::env(ECO_HOLD_MARGIN)]
utl::info ECO 944 "Sized $sized drivers of long nets for their loads."
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $::env(ECO_HOLD_MARGIN)
::report_round repaired

# ---- Legalization -----------------------------------------------------------
::legalize [::changed_cells $frozen_masters]

# ---- Route ------------------------------------------------------------------
::route_changes $frozen_nets first

# ---- Extraction of the route ------------------------------------------------
::extract_corners routed

# ---- Clock drive on the extracted route -------------------------------------
# The matches above saw the frozen wires; the nets of the clones and the
# stubs to them had no wire until routed. Each round matches every replaced
# cell of the tree again, root first, on the extracted route, to the load
# arrivals that the frozen tree gave at the new capacitance, and routes the
# resized cells' nets again, until no cell is off by more than the tolerance.
# A single cell that stays late by more than the clone limit is cloned.
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    set round_nets    [::net_signatures]
    set round_masters [::cell_masters]
    lassign [::rebalance_clock $clock_entries $clock_choices $clock_tolerance $clock_clone_limit] \
        resized clock_entries
    utl::info ECO 938 "Clock round $round on the extracted route: $resized cells resized."
    if {!$resized} {
        global_route -end_incremental
        break
    }
    ::legalize [::changed_cells $round_masters]
    ::route_changes $round_nets clock$round
    ::extract_corners clock$round
}

# ---- Macro clock pins ---------------------------------------------------------
# A macro clock pin that the rebuilt tree leaves earlier than its own
# registers by more than the tolerance gets a clock buffer, as the flow's
# global-route hook gives one (flow/port_clock.tcl), here on the extracted
# route. One left later than them by as much moves to an earlier branch of
# the tree within 300 um. With the drive sizing of r22, the clock pin 1 of
# bank 4 came 0.210 ns after its registers, over the 2% of the clock report.
global_route -start_incremental
set round_nets    [::net_signatures]
set round_masters [::cell_masters]
set delayed [::delay_early_macro_pins $::env(ECO_CLOCK_TOLERANCE) {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8}]
utl::info ECO 942 "Gave $delayed macro clock pins a clock buffer."
set moved [::move_late_macro_pins $::env(ECO_CLOCK_TOLERANCE) 300]
utl::info ECO 946 "Moved $moved late macro clock pins to earlier tree nets."
if {$delayed + $moved} {
    ::legalize [::changed_cells $round_masters]
    ::route_changes $round_nets macro_clock
    ::extract_corners macro_clock
} else {
    global_route -end_incremental
}

# ---- Repairs on the extracted route -----------------------------------------
# The routed clock nets move some branches from the estimates that the first
# repairs saw, and a net that a repair makes or changes has no extracted
# parasitics until it is routed, so those repairs saw it without wire: in
# r19a a strength 16 inverter stepped down to strength 12 gave its loads
# 0.92 ns at ss_100C_1v60 once extracted, and in r19b a buf_1 drove a hold
# buffer that the hold repair placed 155 um away, at 0.763 ns (limit
# 0.75 ns). Each round repairs the limits, sizes the drivers of long nets
# again, repairs setup and hold on the extracted route, routes the changed
# nets again and extracts them, until a round changes nothing. The sign-off
# extraction gave single nets up to 37% more capacitance than this one
# (net599 of r19b 38.8 fF against 29.6 fF; median 9% less), so the limits
# keep a wider margin here (ECO_LIMIT_MARGIN, percent).
for {set round 1} {$round <= 4} {incr round} {
    if {$round > 1} {
        ::extract_corners repair$round
    }
    global_route -start_incremental
    set round_nets    [::net_signatures]
    set round_masters [::cell_masters]
    repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
    set sized [::size_long_drivers $frozen_masters $drive_choices $drive_span $drive_slack \
        $drive_tolerance $::env(ECO_HOLD_MARGIN)]
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -skip_pin_swap -hold_margin $::env(ECO_HOLD_MARGIN)
    set changed [::changed_cells $round_masters]
    set nets    [::changed_nets $round_nets]
    utl::info ECO 937 "Repair round $round on the extracted route: [dict size $changed] cells new or\
        resized, $sized drivers sized for their nets, $nets nets changed."
    if {!$nets} {
        global_route -end_incremental
        break
    }
    ::legalize $changed
    ::route_changes $round_nets repair$round
}

# ---- Fill -------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
density_fill -rules $::env(PLATFORM_DIR)/fill.json
global_connect
check_placement -verbose

# ---- Results ----------------------------------------------------------------
write_db $out_dir/evp.odb
write_def $out_dir/evp.def
write_verilog $out_dir/evp.v

# ---- Reports ----------------------------------------------------------------
::report_banned after
::extract_corners eco
::report_round eco
check_antennas -report_file $report_dir/antennas.rpt

set added   {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|tapvpwrvgnd)_} $master]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $frozen_masters $name]} {
        lappend added [list $name $master]
    } elseif {[dict get $frozen_masters $name] ne $master} {
        lappend resized [list $name [dict get $frozen_masters $name] $master]
    }
}
set removed {}
dict for {name master} $frozen_masters {
    if {![dict exists $present $name] && ![regexp {__(fill|tapvpwrvgnd)_} $master]} {
        lappend removed [list $name $master]
    }
}
set out [open $report_dir/cells.rpt w]
puts $out [format "%-12s %6d\n%-12s %6d\n%-12s %6d\n" added [llength $added] removed [llength $removed] \
    resized [llength $resized]]
foreach {kind entries} [list added $added removed $removed resized $resized] {
    foreach entry $entries {
        puts $out "$kind [join $entry { }]"
    }
}
close $out

set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_count
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
utl::info ECO 935 [format "Cells added %d, removed %d, resized %d; %d hold buffers of %.1f um2." \
    [llength $added] [llength $removed] [llength $resized] $hold_count $hold_area]
