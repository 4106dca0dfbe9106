# -----------------------------------------------------------------------------
# clock_sinks.tcl
# Netlist walks and edits shared by the clock scripts
# -----------------------------------------------------------------------------
proc ::is_register {inst} {
    regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]
}

proc ::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::late_arrival {iterm} {
    get_property [get_pins [::pin_name $iterm]] arrival_max_rise
}

proc ::mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The source of a clock net is the port that it leads back to through
# buffers and inverters, or "gated" behind a clock gate.
proc ::clock_source {net} {
    if {[info exists ::clock_source_of($net)]} {
        return $::clock_source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv|dlybuf)} [[$driver getMaster] getName]]} {
                set source [::clock_source [[$driver findITerm A] getNet]]
            } else {
                set source gated
            }
        }
    }
    set ::clock_source_of($net) $source
    return $source
}

proc ::fanin_registers {net depth} {
    if {$depth > 16 || [info exists ::fanin_seen($net)]} {
        return {}
    }
    set ::fanin_seen($net) 1
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[::is_register $driver]} {
            lappend found $driver
        } elseif {![[$driver getMaster] isBlock]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[::fanin_registers [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The registers that load the inputs of one macro port and capture its read
# data, which its clock pin is balanced against.
proc ::macro_registers {macro port} {
    array unset ::fanin_seen
    set related {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![regexp {^(csb|web|wmask|addr|din|dout)(\d)(\[|$)} $name -> kind pin_port]
            || $pin_port != $port} {
            continue
        }
        if {$kind ne "dout"} {
            lappend related {*}[::fanin_registers $net 0]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [::is_register [$load getInst]]} {
                lappend related [$load getInst]
            }
        }
    }
    return [lsort -unique $related]
}

# The clock port that a net leads back to, through clock gates too.
proc ::clock_root {net} {
    if {[info exists ::clock_root_of($net)]} {
        return $::clock_root_of($net)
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
                set root [::clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
                set root [::clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set ::clock_root_of($net) $root
    return $root
}

# The first registers behind an input port, through buffers and logic.
proc ::fanout_registers {net depth} {
    if {$depth > 16 || [info exists ::fanout_seen($net)]} {
        return {}
    }
    set ::fanout_seen($net) 1
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[::is_register $load]} {
            lappend found $load
        } elseif {![[$load getMaster] isBlock]} {
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[::fanout_registers [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The pin at which a macro clock pin joins the tree: the clock input of a
# gate that drives that pin alone, or else the pin itself. A balance moves
# and buffers this pin and reads the arrival at the macro pin.
proc ::tree_pin {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        return $clock_pin
    }
    set gate  ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$gate eq "" || $loads != 1} {
        return $clock_pin
    }
    return [$gate findITerm CLK]
}

# The core_clk tree net one level above a pin: the input net of the buffer
# or inverter that drives the pin's net, or "".
proc ::upper_net {pin} {
    foreach iterm [[$pin getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {![regexp {__(clk)?(buf|inv)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [::clock_source [$input getNet]] ne "core_clk"} {
            return ""
        }
        return [$input getNet]
    }
    return ""
}

# ---- Clock pin moves ---------------------------------------------------------
# Moves a clock pin that comes late (positive offset, ns) or early (negative)
# to the core_clk tree net within reach (um) that brings it closest to on
# time, or keeps it. Moving a pin on the route only changes which branch of
# the same tree drives it. The net in front of the pin's own driver is tried
# first, since a leaf buffer that drives the pin alone may be the cause, and
# a driver left without loads goes, with its net. A limit (ns) keeps only a
# move that ends within it. Without an arrival dictionary the change is read
# from placement estimates with the pin on each net. With one (register
# clock pin to extracted arrival), a net is judged by the mean extracted
# arrival of the registers that it drives, only nets with fewer than
# max_loads loads are taken, and none that delays the pin by more than
# max_shift (ns) or is named in skip. Returns the net taken or "", the
# change of arrival, and the name of a removed driver or "".
proc ::move_clock_pin {pin offset reach {limit ""} {arrivals ""} {max_loads 0} {max_shift ""} {skip {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$pin getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set own   [$pin getNet]

    set nearby {}
    set feeder ""
    foreach iterm [$own getITerms] {
        if {[$iterm isOutputSignal]} {
            set feeder [$iterm getInst]
            break
        }
    }
    if {$feeder ne ""} {
        set feeder_input [$feeder findITerm A]
        if {$feeder_input ne "NULL" && [$feeder_input getNet] ne "NULL"
            && [::clock_source [$feeder_input getNet]] eq "core_clk"} {
            lappend nearby [list -1 [$feeder_input getNet]]
        }
    }
    foreach net [$block getNets] {
        if {$net eq $own || [::clock_source $net] ne "core_clk"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?(buf|inv)} [[$driver getMaster] getName]]} {
            continue
        }
        set place [$driver getBBox]
        set distance [expr {abs([$place xMin] - $x) + abs([$place yMin] - $y)}]
        if {$distance <= $reach * $dbu} {
            lappend nearby [list $distance $net]
        }
    }

    set best     ""
    set best_gap [expr {$limit eq "" ? abs($offset) : min(abs($offset), $limit)}]
    set change   0.0
    if {$arrivals eq ""} {
        estimate_parasitics -placement
        set start [::late_arrival $pin]
        set tried [lrange [lsort -real -index 0 $nearby] 0 9]
    } else {
        set start [dict get $arrivals $pin]
        set tried [lsort -real -index 0 $nearby]
    }
    foreach candidate $tried {
        set net [lindex $candidate 1]
        if {[$net getName] in $skip} {
            continue
        }
        if {$arrivals eq ""} {
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
            set shift [expr {[::late_arrival $pin] - $start}]
            $pin disconnect
            $pin connect $own
        } else {
            set times {}
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                if {[dict exists $arrivals $iterm] && [::is_register [$iterm getInst]]} {
                    lappend times [dict get $arrivals $iterm]
                }
            }
            if {![llength $times] || $loads >= $max_loads} {
                continue
            }
            set shift [expr {[::mean $times] - $start}]
            if {$max_shift ne "" && $shift > $max_shift} {
                continue
            }
        }
        if {abs($offset + $shift) < $best_gap} {
            set best     $net
            set best_gap [expr {abs($offset + $shift)}]
            set change   $shift
        }
    }
    if {$best eq ""} {
        return [list "" 0.0 ""]
    }
    $pin disconnect
    $pin connect $best

    set removed ""
    set loads 0
    foreach iterm [$own getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads && $feeder ne ""} {
        set removed [$feeder getName]
        $feeder setDoNotTouch 0
        $own setDoNotTouch 0
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $own
    }
    return [list $best $change $removed]
}
