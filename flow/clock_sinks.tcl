# -----------------------------------------------------------------------------
# clock_sinks.tcl
# Netlist walks shared by the clock tree scripts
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
