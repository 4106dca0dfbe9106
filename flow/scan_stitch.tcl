# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan flops into chains by location
# -----------------------------------------------------------------------------
set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set pclk_chain  $::env(SCAN_PCLK_CHAIN)
set band        [expr {20 * [$block getDbUnitsPerMicron]}]

# ---- Clock roots ------------------------------------------------------------
# A clock pin belongs to the port that its net leads back to, through buffers,
# inverters and clock gates, so gated flops join the chains of their master.
proc ::scan_clock_root {net} {
    if {[info exists ::scan_root($net)]} {
        return $::scan_root($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match *dlclkp* $master]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
                set input [$driver findITerm A]
            } else {
                set root "?[$driver getName]"
                break
            }
            set root [::scan_clock_root [$input getNet]]
        }
    }
    set ::scan_root($net) $root
    return $root
}

proc ::scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ---- Scan flops -------------------------------------------------------------
array unset ::scan_root
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 920 "Scan flop [$inst getName] has no rising clock pin."
    }
    set root [::scan_clock_root [$clock_pin getNet]]
    if {$root ni {core_clk pclk}} {
        utl::error FLW 921 "Scan flop [$inst getName] is clocked from '$root'."
    }
    dict lappend domain_flops $root $inst
}

# ---- Synchronizer stages ----------------------------------------------------
# A flop whose D comes from another domain, a tie cell or a port, and whose Q
# feeds only the D pin of a flop of its own domain, is a first stage. Its
# next stage follows it directly in the chain, so that the first stage drives
# nothing but that flop and never ends a chain.
set next_stage [dict create]
set is_second  [dict create]
dict for {root flops} $domain_flops {
    foreach inst $flops {
        set data [$inst findITerm D]
        set out  [$inst findITerm Q]
        if {$data eq "NULL" || $out eq "NULL" || [$data getNet] eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
            continue
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "D"} {
            continue
        }
        set partner [$load getInst]
        if {![regexp {__s(e?df)} [[$partner getMaster] getName]]} {
            continue
        }
        if {[::scan_clock_root [[$partner findITerm CLK] getNet]] ne $root} {
            continue
        }
        set source_net [$data getNet]
        set source [::scan_driver $source_net]
        set foreign [expr {[llength [$source_net getBTerms]] > 0}]
        if {$source ne ""} {
            set source_inst [$source getInst]
            set source_master [[$source_inst getMaster] getName]
            if {[string match *conb* $source_master]} {
                set foreign 1
            } elseif {[regexp {__s(e?df)} $source_master]} {
                set source_root [::scan_clock_root [[$source_inst findITerm CLK] getNet]]
                set foreign [expr {$source_root ne $root}]
            }
        }
        if {$foreign} {
            dict set next_stage $inst $partner
            dict set is_second $partner 1
        }
    }
}

# ---- Order ------------------------------------------------------------------
# A unit is a flop with the synchronizer stages behind it. Units go to chains
# in stripes of equal flop count across the core. Each chain climbs the left
# half of its stripe in 20 um bands and comes down the right half, so that
# both of its ends lie near the bottom edge, where its pins are.
proc ::scan_units {flops next_stage is_second} {
    set units {}
    foreach inst $flops {
        if {[dict exists $is_second $inst]} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $next_stage [lindex $unit end]]} {
            lappend unit [dict get $next_stage [lindex $unit end]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

proc ::scan_serpentine {units band descending} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        set key_x [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $key_x $unit]
    }
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}$order $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc ::scan_flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

set chains [dict create]
set core_chains [expr {$chain_count - 1}]
set core_units  [lsort -integer -index 0 [::scan_units [dict get $domain_flops core_clk] $next_stage $is_second]]
set core_total  [::scan_flop_count $core_units]
set stripe {}
set done 0
set chain 0
foreach unit $core_units {
    lappend stripe $unit
    incr done [llength [lindex $unit 2]]
    if {$chain < $core_chains - 1 && $done >= ($chain + 1) * $core_total / double($core_chains)} {
        dict set chains $chain $stripe
        set stripe {}
        incr chain
    }
}
dict set chains $chain $stripe
dict set chains $pclk_chain [::scan_units [dict get $domain_flops pclk] $next_stage $is_second]

# ---- Stitch -----------------------------------------------------------------
set report {}
dict for {chain units} $chains {
    set half   [expr {[llength $units] / 2}]
    set up     [::scan_serpentine [lrange $units 0 [expr {$half - 1}]] $band 0]
    set down   [::scan_serpentine [lrange $units $half end] $band 1]
    set flops  {}
    foreach unit [concat $up $down] {
        lappend flops {*}[lindex $unit 2]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set out [$inst findITerm Q]
        if {[$out getNet] eq "NULL"} {
            $out connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$out getNet]
    }

    # The RTL ties each scan_out low until stitching. The tie cell goes once
    # the port moves to the chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                set tie [$iterm getInst]
                if {[string match *conb* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $tied
        }
    }
    lappend report [format "chain %2d  %-8s %5d flops" $chain \
        [expr {$chain == $pclk_chain ? "pclk" : "core_clk"}] [llength $flops]]
}
foreach line $report {
    utl::info FLW 922 $line
}
utl::info FLW 923 "Kept [dict size $next_stage] synchronizer first stages ahead of their next stage."
