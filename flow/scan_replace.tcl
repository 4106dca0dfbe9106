# -----------------------------------------------------------------------------
# scan_replace.tcl
# Swaps every flop for its scan twin
# -----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ---- Collect ----------------------------------------------------------------
# Each sky130 flop (dfxtp, dfrtp, dfstp, dfbbp and the rest) has a twin with
# the prefix s and the extra pins SCD and SCE. The twin differs in pins, so
# the flop is rebuilt under its own name rather than swapped.
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
        lappend flops $inst sky130_fd_sc_hd__s$base
    }
}

# ---- Swap -------------------------------------------------------------------
set swapped 0
foreach {inst twin_name} $flops {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 910 "No scan twin $twin_name for [$inst getName]."
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 911 "Swapped $swapped flops for their scan twins."

# ---- Constraints ------------------------------------------------------------
# Exceptions that named the old flops went with them, so the constraints are
# read again onto the scan flops.
read_sdc $::env(FLOW_SDC_FILE)
