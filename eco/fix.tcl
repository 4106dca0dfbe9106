# -----------------------------------------------------------------------------
# fix.tcl
# ABORT fix: spare and2 gates reconnected in each lane
# -----------------------------------------------------------------------------
set out_dir $::env(FIX_OUT)
file mkdir $out_dir

read_db $::env(FIX_BASE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::distance {first second} {
    lassign [::centre $first] x1 y1
    lassign [::centre $second] x2 y2
    return [expr {hypot($x1 - $x2, $y1 - $y2) / $::dbu}]
}

# ---- Lanes ------------------------------------------------------------------
# compare_valid of each bin takes ev_valid && run. run is taken from the
# enable of the bin's own clock gate, which carries it already.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set register [$block findInst "g_bin\\\[$lane\\\].u_bin.compare_valid\$_DFF_PP0_"]
    set gate     [$block findInst "g_bin\\\[$lane\\\].u_bin.u_gate.u_gate"]
    if {$register eq "NULL" || $gate eq "NULL"} {
        utl::error EVP 801 "Lane $lane has no compare_valid register or clock gate."
    }
    set data_pin [$register findITerm D]
    set run_net  [[$gate findITerm GATE] getNet]
    if {[$data_pin getNet] eq "NULL" || $run_net eq "NULL"} {
        utl::error EVP 802 "Lane $lane: compare_valid D or the clock gate's enable is not connected."
    }
    lappend lanes [list $lane $register $data_pin $run_net]
}

# ---- Spare choice -----------------------------------------------------------
# Pairs of lane and unused spare and2, nearest first, so that each lane takes
# the nearest and2 that no nearer lane took.
set free_and2s {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_and2$} [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            lappend free_and2s $inst
        }
    }
}
set pairs {}
foreach entry $lanes {
    lassign $entry lane register
    foreach inst $free_and2s {
        lappend pairs [list [::distance $register $inst] $lane [$inst getName]]
    }
}
set chosen [dict create]
set taken  [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance lane name
    if {[dict exists $chosen $lane] || [dict exists $taken $name]} {
        continue
    }
    dict set chosen $lane [list $name $distance]
    dict set taken $name $lane
}

# ---- Reconnection -----------------------------------------------------------
# The and2 leaves its tie net, A takes the net that fed compare_valid, B the
# clock gate's enable, and X a new net to compare_valid's D pin. The new net
# and the tie net, whose wire still reaches the and2's pins, are routed whole
# on the lower layers, which the tie nets keep to.
set touched [dict create]
set changes {}
proc ::pin_line {kind net iterm} {
    set box [$iterm getBBox]
    return [format "%s %s %s %s %d %d %d %d" $kind [$net getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set out [open $out_dir/fix.rpt w]
puts $out [format "%-5s %-18s %9s  %-28s %-28s %s" Lane Spare "Dist (um)" "A (was D)" "B (run)" X]
foreach entry $lanes {
    lassign $entry lane register data_pin run_net
    lassign [dict get $chosen $lane] name distance
    set and2     [$block findInst $name]
    set data_net [$data_pin getNet]
    set tie_net  [[$and2 findITerm A] getNet]
    # The spare and its nets are held against repairs; the hold is lifted
    # for the reconnection and set again on the used gate.
    $and2 setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach pin {A B} {
        [$and2 findITerm $pin] disconnect
    }
    $data_pin disconnect
    set new_net [odb::dbNet_create $block "abort_fix_$lane"]
    $new_net setSigType SIGNAL
    [$and2 findITerm A] connect $data_net
    [$and2 findITerm B] connect $run_net
    [$and2 findITerm X] connect $new_net
    $data_pin connect $new_net
    $and2 setDoNotTouch 1
    $tie_net setDoNotTouch 1
    foreach net [list $new_net $tie_net] {
        dict set touched [$net getName] 1
    }
    lappend changes [::pin_line lost $data_net $data_pin] [::pin_line gained $data_net [$and2 findITerm A]] \
        [::pin_line gained $run_net [$and2 findITerm B]]
    puts $out [format "%-5d %-18s %9.1f  %-28s %-28s %s" $lane $name $distance [$data_net getName] \
        [$run_net getName] [$new_net getName]]
    utl::info EVP 803 [format "Lane %d: %s at %.1f um joins %s and %s." $lane $name $distance \
        [$data_net getName] [$run_net getName]]
}
close $out

# Nets that existed keep their wiring but for the branches to lost pins, and
# only a branch to each new pin is routed (eco/prune_routes.py). Their other
# pins are listed as kept.
set gained_pins [dict create]
foreach line $changes {
    if {[lindex $line 0] eq "gained"} {
        dict set gained_pins "[lindex $line 2]/[lindex $line 3]" 1
    }
}
set listed_nets [dict create]
foreach line $changes {
    set name [lindex $line 1]
    if {[dict exists $listed_nets $name]} {
        continue
    }
    dict set listed_nets $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        if {![dict exists $gained_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
            lappend changes [::pin_line kept [$block findNet $name] $iterm]
        }
    }
}
set out [open $out_dir/pin_changes.txt w]
puts $out [join $changes \n]
close $out

set out [open $out_dir/route_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
utl::info EVP 804 "Nets to route whole: [dict size $touched]; nets to join: [dict size $listed_nets]."

write_db  $out_dir/connected.odb
write_def $out_dir/connected.def
