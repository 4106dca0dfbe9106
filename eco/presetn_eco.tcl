# -----------------------------------------------------------------------------
# presetn_eco.tcl
# presetn handshake fix on a routed frozen database
# -----------------------------------------------------------------------------
set out_dir $::env(PRESETN_OUT)
file mkdir $out_dir

read_db $::env(PRESETN_START_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---- Anchors ----------------------------------------------------------------
# The new flops take the clock and reset of the request flop. psel reaches
# evp_apb through its input buffer, and the buffer's net feeds only the
# transfer decode, so gating that net by sampled gives sampled && psel there.
# The core's synchronized request comes back through two more flops, whose
# output holds off core_start at the B1 input of pending's next-state o21ai
# and the capture enable of the holding registers at the and2 that makes it.
# A buffer beside the core's request flop drives the branch to them, since
# that flop's weak output took 0.87 ns of slew over the distance.
set pending [$block findInst {u_apb.pending$_DFF_PP0_}]
if {$pending eq "NULL"} {
    utl::error EVP 901 "No u_apb.pending register."
}
set clock_net [[$pending findITerm CLK] getNet]
set reset_net [[$pending findITerm RESET_B] getNet]

set psel_port [$block findBTerm psel]
set buffer {}
foreach iterm [[$psel_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend buffer [$iterm getInst]
    }
}
if {[llength $buffer] != 1} {
    utl::error EVP 902 "psel drives [llength $buffer] cells, not one input buffer."
}
set buffer [lindex $buffer 0]
foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set psel_net [$iterm getNet]
    }
}
set loads {}
foreach iterm [$psel_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] == 0} {
    utl::error EVP 903 "The psel buffer [$buffer getName] drives nothing."
}
foreach iterm $loads {
    if {![string match {_*} [[$iterm getInst] getName]]} {
        utl::error EVP 904 "psel reaches [[$iterm getInst] getName], which is not transfer decode logic."
    }
}

# The and2 goes to the psel loads, and the tie and flops to the request flop,
# whose clock and reset wiring their branches join.
set gate_x 0
set gate_y 0
foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr gate_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $loads]}]
    incr gate_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $loads]}]
}
set box [$pending getBBox]
set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
utl::info EVP 905 [format "psel net %s with %d loads at (%.1f, %.1f) um; clock %s, reset %s." \
    [$psel_net getName] [llength $loads] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
    [$clock_net getName] [$reset_net getName]]

# Core's synchronized request
set seen_net [$block findNet {u_regs.u_req_sync.q}]
set seen_source [$block findInst {u_regs.u_req_sync.q$_DFF_PP0_}]
if {$seen_net eq "NULL" || $seen_source eq "NULL" || [[$seen_source findITerm Q] getNet] ne $seen_net} {
    utl::error EVP 910 "No u_regs.u_req_sync.q register driving its own net."
}
set box [$seen_source getBBox]
set seen_x [expr {([$box xMin] + [$box xMax]) / 2}]
set seen_y [expr {([$box yMin] + [$box yMax]) / 2}]

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ::master_of {inst} {
    return [[$inst getMaster] getName]
}

# core_start reaches pending through the B1 input of an o21ai (inverted).
set next_state [::driver [[$pending findITerm D] getNet]]
if {$next_state eq "NULL" || ![string match {*__o21ai_*} [::master_of $next_state]]} {
    utl::error EVP 911 "pending's next state does not come from an o21ai."
}
set start_pin [$next_state findITerm B1]
set start_net [$start_pin getNet]
set box [$next_state getBBox]
set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
set start_y [expr {([$box yMin] + [$box yMax]) / 2}]

# The capture enable reaches each holding register through an a22o, on the
# input beside pwrite for req_write. Buffers and inverter pairs lie between
# it and the and2 that makes it.
set capture_flop [$block findInst {u_apb.req_write$_DFFE_PP_}]
if {$capture_flop eq "NULL"} {
    utl::error EVP 912 "No u_apb.req_write register."
}
set select [::driver [[$capture_flop findITerm D] getNet]]
if {$select eq "NULL" || ![string match {*__a22o_*} [::master_of $select]]} {
    utl::error EVP 913 "req_write's next state does not come from an a22o."
}
set inst [::driver [[$select findITerm B1] getNet]]
set inversions 0
while {$inst ne "NULL" && [regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [::master_of $inst] -> kind]} {
    if {$kind eq "inv" || $kind eq "clkinv"} {
        incr inversions
    }
    set inst [::driver [[$inst findITerm A] getNet]]
}
if {$inst eq "NULL" || ![string match {*__and2_*} [::master_of $inst]] || $inversions % 2 != 0} {
    utl::error EVP 914 "req_write's capture enable does not come from an and2 through buffers."
}
set enable_gate $inst
foreach iterm [$enable_gate getITerms] {
    if {[$iterm isOutputSignal]} {
        set enable_net [$iterm getNet]
    }
}
set enable_loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_loads $iterm
    }
}
set box [$enable_gate getBBox]
set capture_x [expr {([$box xMin] + [$box xMax]) / 2}]
set capture_y [expr {([$box yMin] + [$box yMax]) / 2}]
utl::info EVP 915 [format "core_start at %s/B1 (net %s); capture enable %s from %s with %d loads; request %s." \
    [$next_state getName] [$start_net getName] [$enable_net getName] [$enable_gate getName] \
    [llength $enable_loads] [$seen_net getName]]

# presetn's reset synchronizer in the core domain goes beside the core reset's,
# whose core_clk leaf, presetn and test_mode nets it takes. Its output gates
# the D input of the core's request flop through an and2 beside that flop,
# and the first flop's net keeps only its scan input. A mux2_4 drives the
# 320 um between the two.
set core_reset_flop  [$block findInst {u_core_reset.meta$_DFF_PN0_}]
set pclk_reset_flop  [$block findInst {u_pclk_reset.meta$_DFF_PN0_}]
set request_flop     $seen_source
set request_meta_net [$block findNet {u_regs.u_req_sync.meta}]
set core_release_net [$block findNet {u_core_reset.release_n}]
if {$core_reset_flop eq "NULL" || $pclk_reset_flop eq "NULL" || $request_meta_net eq "NULL" || $core_release_net eq "NULL"} {
    utl::error EVP 916 "No core reset, pclk reset or request synchronizer net."
}
set request_data_pin [$request_flop findITerm D]
if {[$request_data_pin getNet] ne $request_meta_net} {
    utl::error EVP 919 "u_regs.u_req_sync.q does not take u_regs.u_req_sync.meta."
}
set core_clock_net [[$core_reset_flop findITerm CLK] getNet]
set presetn_net    [[$pclk_reset_flop findITerm RESET_B] getNet]
set test_net {}
foreach iterm [$core_release_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {*__mux2_*} [::master_of $inst]] && [[$iterm getMTerm] getName] eq "A0"} {
        lappend test_net [[$inst findITerm S] getNet]
    }
}
if {[llength $test_net] != 1} {
    utl::error EVP 917 "The core reset's release reaches [llength $test_net] test-mode muxes, not one."
}
set test_net [lindex $test_net 0]

set box [$core_reset_flop getBBox]
set reset_x [expr {([$box xMin] + [$box xMax]) / 2}]
set reset_y [expr {([$box yMin] + [$box yMax]) / 2}]
set box [$request_flop getBBox]
set request_x [expr {([$box xMin] + [$box xMax]) / 2}]
set request_y [expr {([$box yMin] + [$box yMax]) / 2}]
utl::info EVP 918 [format "core clock %s, presetn %s, test_mode %s; request flop at (%.1f, %.1f) um." \
    [$core_clock_net getName] [$presetn_net getName] [$test_net getName] \
    [expr {double($request_x) / $dbu}] [expr {double($request_y) / $dbu}]]

# ---- Free sites -------------------------------------------------------------
# The fill gives way. A new cell takes only sites that no start cell covers
# and that no signal wire or via on li1 or met1 crosses, because the held
# wiring cannot give way to its pin access.
remove_fillers
set window [expr {round($::env(PRESETN_WINDOW) * $dbu)}]
set rows        [$block getRows]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set row_height  [[[lindex $rows 0] getSite] getHeight]

proc ::near {x y} {
    foreach {anchor_x anchor_y} [list $::gate_x $::gate_y $::flop_x $::flop_y $::start_x $::start_y \
                                     $::capture_x $::capture_y $::seen_x $::seen_y $::reset_x $::reset_y \
                                     $::request_x $::request_y] {
        if {abs($x - $anchor_x) < 2 * $::window && abs($y - $anchor_y) < 2 * $::window} {
            return 1
        }
    }
    return 0
}

set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[::near [$box xMin] [$box yMin]]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set shape [odb::dbShape]
set lower_layers {li1 met1}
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
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $lower_layers} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni $lower_layers} {
            continue
        }
        if {[::near [$shape xMin] [$shape yMin]]} {
            lappend blocked [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Areas where an earlier attempt left a DRC marker (PRESETN_AVOID, boxes in
# um) take no new cell.
if {[info exists ::env(PRESETN_AVOID)] && [file exists $::env(PRESETN_AVOID)]} {
    set text [open $::env(PRESETN_AVOID)]
    foreach line [split [string trim [read $text]] \n] {
        if {[llength $line] == 4} {
            lappend blocked [lmap value $line {expr {round($value * $dbu)}}]
            utl::info EVP 906 "No new cell in $line."
        }
    }
    close $text
}

proc ::overlaps {x_min y_min x_max y_max} {
    foreach box $::blocked {
        lassign $box b_x_min b_y_min b_x_max b_y_max
        if {$x_min < $b_x_max && $x_max > $b_x_min && $y_min < $b_y_max && $y_max > $b_y_min} {
            return 1
        }
    }
    return 0
}

# The free spot nearest an anchor, with one empty site on each side
proc ::take {master anchor_x anchor_y} {
    set width [$master getWidth]
    set spots {}
    foreach row $::rows {
        set box [$row getBBox]
        set y [$box yMin]
        if {abs($y - $anchor_y) > $::window} {
            continue
        }
        set first [expr {max([$box xMin], ($anchor_x - $::window) / $::site_width * $::site_width)}]
        set last  [expr {min([$box xMax] - $width, $anchor_x + $::window)}]
        for {set x $first} {$x <= $last} {incr x $::site_width} {
            set cost [expr {abs($x + $width / 2 - $anchor_x) + abs($y + $::row_height / 2 - $anchor_y)}]
            lappend spots [list $cost $x $y [$row getOrient]]
        }
    }
    foreach spot [lsort -integer -index 0 $spots] {
        lassign $spot cost x y orient
        if {![::overlaps [expr {$x - $::site_width}] [expr {$y + 1}] [expr {$x + $width + $::site_width}] \
                [expr {$y + $::row_height - 1}]]} {
            return [list $x $y $orient]
        }
    }
    return {}
}

# ---- New cells --------------------------------------------------------------
set cells {
    tie          sky130_fd_sc_hd__conb_1   presetn_fix_tie                         flop
    first        sky130_fd_sc_hd__dfrtp_1  {u_apb.sampled_once$_DFF_PP0_}          flop
    second       sky130_fd_sc_hd__dfrtp_1  {u_apb.sampled$_DFF_PP0_}               flop
    gate         sky130_fd_sc_hd__and2_1   presetn_fix_gate                        gate
    seen_buffer  sky130_fd_sc_hd__buf_2    presetn_fix_seen_buffer                 seen
    seen_meta    sky130_fd_sc_hd__dfrtp_1  {u_apb.u_req_seen_sync.meta$_DFF_PP0_}  flop
    seen_sync    sky130_fd_sc_hd__dfrtp_1  {u_apb.u_req_seen_sync.q$_DFF_PP0_}     flop
    start_gate   sky130_fd_sc_hd__or2_1    presetn_fix_start_gate                  start
    capture_gate sky130_fd_sc_hd__and2b_4  presetn_fix_capture_gate                capture
    core_tie     sky130_fd_sc_hd__conb_1   presetn_fix_core_tie                    reset
    core_meta    sky130_fd_sc_hd__dfrtp_1  {u_pclk_reset_core.meta$_DFF_PN0_}      reset
    core_release sky130_fd_sc_hd__dfrtp_1  {u_pclk_reset_core.release_n$_DFF_PN0_} reset
    core_select  sky130_fd_sc_hd__mux2_4   presetn_fix_core_reset                  reset
    clear_gate   sky130_fd_sc_hd__and2_1   presetn_fix_clear_gate                  request
}
set new [dict create]
foreach {kind master_name name anchor} $cells {
    set master [$db findMaster $master_name]
    set place  [::take $master [set ${anchor}_x] [set ${anchor}_y]]
    if {$place eq ""} {
        utl::error EVP 907 "No free sites for $name within $::env(PRESETN_WINDOW) um."
    }
    lassign $place x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set new $kind $inst
    utl::info EVP 908 [format "%s (%s) at (%.2f, %.2f) um." $name $master_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

check_placement -verbose
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# ---- Connection -------------------------------------------------------------
# sampled_once takes 1 from its tie, sampled takes sampled_once, and the
# and2 puts sampled in front of every load of the psel buffer.
proc ::new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}
set tie    [dict get $new tie]
set first  [dict get $new first]
set second [dict get $new second]
set gate   [dict get $new gate]

set one_net     [::new_net presetn_fix_one]
set once_net    [::new_net {u_apb.sampled_once}]
set sampled_net [::new_net {u_apb.sampled}]
set gated_net   [::new_net presetn_fix_psel]

[$tie findITerm HI] connect $one_net
[$first findITerm D] connect $one_net
[$first findITerm Q] connect $once_net
[$second findITerm D] connect $once_net
[$second findITerm Q] connect $sampled_net
[$gate findITerm B] connect $sampled_net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated_net
}
[$gate findITerm A] connect $psel_net
[$gate findITerm X] connect $gated_net

# The request-seen synchronizer takes the core's request, and its output
# forces the inverted core_start high and the capture enable low.
set seen_buffer  [dict get $new seen_buffer]
set seen_meta    [dict get $new seen_meta]
set seen_sync    [dict get $new seen_sync]
set start_gate   [dict get $new start_gate]
set capture_gate [dict get $new capture_gate]

set seen_far_net     [::new_net presetn_fix_seen]
set meta_net         [::new_net {u_apb.u_req_seen_sync.meta}]
set seen_sync_net    [::new_net {u_apb.u_req_seen_sync.q}]
set gated_start_net  [::new_net presetn_fix_start]
set gated_enable_net [::new_net presetn_fix_capture]

[$seen_buffer findITerm A] connect $seen_net
[$seen_buffer findITerm X] connect $seen_far_net
[$seen_meta findITerm D] connect $seen_far_net
[$seen_meta findITerm Q] connect $meta_net
[$seen_sync findITerm D] connect $meta_net
[$seen_sync findITerm Q] connect $seen_sync_net

$start_pin disconnect
$start_pin connect $gated_start_net
[$start_gate findITerm A] connect $start_net
[$start_gate findITerm B] connect $seen_sync_net
[$start_gate findITerm X] connect $gated_start_net

foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $gated_enable_net
}
[$capture_gate findITerm A_N] connect $seen_sync_net
[$capture_gate findITerm B] connect $enable_net
[$capture_gate findITerm X] connect $gated_enable_net

set changes {}
proc ::pin_line {kind net iterm} {
    set box [$iterm getBBox]
    return [format "%s %s %s %s %d %d %d %d" $kind [$net getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set flops [list $first $second $seen_meta $seen_sync]
foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    lappend changes [::pin_line gained $clock_net [$flop findITerm CLK]] \
        [::pin_line gained $reset_net [$flop findITerm RESET_B]]
}

lappend changes [::pin_line gained $seen_net [$seen_buffer findITerm A]]

# presetn's synchronizer takes 1 from its tie, and its output, or presetn
# itself in test mode, gates the first flop into the request flop.
set core_tie     [dict get $new core_tie]
set core_meta    [dict get $new core_meta]
set core_release [dict get $new core_release]
set core_select  [dict get $new core_select]
set clear_gate   [dict get $new clear_gate]

set core_one_net      [::new_net presetn_fix_core_one]
set core_meta_net     [::new_net {u_pclk_reset_core.meta}]
set core_release_n    [::new_net {u_pclk_reset_core.release_n}]
set core_reset_n      [::new_net pclk_rst_core_n]
set request_clear_net [::new_net presetn_fix_request]

[$core_tie findITerm HI] connect $core_one_net
[$core_meta findITerm D] connect $core_one_net
[$core_meta findITerm Q] connect $core_meta_net
[$core_release findITerm D] connect $core_meta_net
[$core_release findITerm Q] connect $core_release_n
foreach flop [list $core_meta $core_release] {
    [$flop findITerm CLK] connect $core_clock_net
    [$flop findITerm RESET_B] connect $presetn_net
    lappend changes [::pin_line gained $core_clock_net [$flop findITerm CLK]] \
        [::pin_line gained $presetn_net [$flop findITerm RESET_B]]
}
[$core_select findITerm A0] connect $core_release_n
[$core_select findITerm A1] connect $presetn_net
[$core_select findITerm S] connect $test_net
[$core_select findITerm X] connect $core_reset_n
lappend changes [::pin_line gained $presetn_net [$core_select findITerm A1]] \
    [::pin_line gained $test_net [$core_select findITerm S]]

$request_data_pin disconnect
$request_data_pin connect $request_clear_net
[$clear_gate findITerm A] connect $request_meta_net
[$clear_gate findITerm B] connect $core_reset_n
[$clear_gate findITerm X] connect $request_clear_net
set flops [concat $flops [list $core_meta $core_release]]

# The clock, reset and core request nets keep their wiring, and a branch to
# each new pin is routed (eco/prune_routes.py). The new nets, and the nets
# that now end at a new gate, are routed whole.
set joined [list $clock_net $reset_net $seen_net $core_clock_net $presetn_net $test_net]
foreach net $joined {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ni $flops && $inst ni [list $seen_buffer $core_select $clear_gate]} {
            lappend changes [::pin_line kept $net $iterm]
        }
    }
}
set out [open $out_dir/pin_changes.txt w]
puts $out [join $changes \n]
close $out

set routed [list [$one_net getName] [$once_net getName] [$sampled_net getName] [$gated_net getName] \
    [$psel_net getName] [$seen_far_net getName] [$meta_net getName] [$seen_sync_net getName] \
    [$gated_start_net getName] \
    [$start_net getName] [$gated_enable_net getName] [$enable_net getName] \
    [$core_one_net getName] [$core_meta_net getName] [$core_release_n getName] [$core_reset_n getName] \
    [$request_clear_net getName] [$request_meta_net getName]]
set out [open $out_dir/route_nets.txt w]
puts $out [join [lsort $routed] \n]
close $out

set out [open $out_dir/presetn_fix.rpt w]
puts $out [format "%-40s %-28s %12s %12s" Cell Master "X (um)" "Y (um)"]
foreach {kind master_name name anchor} $cells {
    set inst [dict get $new $kind]
    set box  [$inst getBBox]
    puts $out [format "%-40s %-28s %12.2f %12.2f" $name $master_name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts $out "loads of [$psel_net getName] moved to [$gated_net getName]: [llength $loads]"
puts $out "[$next_state getName]/B1 moved from [$start_net getName] to [$gated_start_net getName]"
puts $out "loads of [$enable_net getName] moved to [$gated_enable_net getName]: [llength $enable_loads]"
puts $out "[$seen_net getName] gains [$seen_buffer getName]/A"
puts $out "[$request_flop getName]/D moved from [$request_meta_net getName] to [$request_clear_net getName]"
close $out
utl::info EVP 909 "Nets to route whole: [llength $routed]; nets to join: [llength [lsort -unique $joined]]."

write_db  $out_dir/connected.odb
write_def $out_dir/connected.def
