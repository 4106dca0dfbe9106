# -----------------------------------------------------------------------------
# gate_paths.tcl
# Enable timing and insertion delay of the macro clock gates
# -----------------------------------------------------------------------------
# One corner a session, on sign-off's extracted parasitics of that corner.
source [file join [file dirname [info script]] .. flow clock_sinks.tcl]

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc constraints/evp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]

# ---- Gates ------------------------------------------------------------------
# The gate of each macro port is the clock gate that drives its clock pin
# alone.
set ports {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        set clock_pin [$macro findITerm clk$port]
        set gate_pin  [::tree_pin $clock_pin]
        if {$gate_pin eq $clock_pin} {
            utl::error EVP 911 "[::pin_name $clock_pin] has no clock gate of its own."
        }
        lappend ports [list $macro $port $clock_pin [$gate_pin getInst]]
    }
}
if {[llength $ports] != 24} {
    utl::error EVP 912 "Expected 24 gated macro clock pins, found [llength $ports]."
}

# ---- Report -----------------------------------------------------------------
# The enable's setup and hold at GATE, the gate's delay from CLK to GCLK, and
# the macro clock pin's arrival against the mean of the registers that
# capture its read data, or else of those that drive its inputs.
set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-42s %9s %9s %8s %8s %9s %8s %s" "Macro clock pin" "Setup" "Hold" "Gate" "Pin" "Capture" \
    "Offset" "Registers"]
set worst_setup 1e9
set worst_hold  1e9
set worst_skew  0.0
foreach entry $ports {
    lassign $entry macro port clock_pin gate
    set gate_name [$gate getName]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -to [get_pins $gate_name/GATE] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            utl::error EVP 913 "No $delay path to $gate_name/GATE."
        }
        lappend slacks [expr {[[lindex $paths 0] slack] * 1e9}]
    }
    lassign $slacks setup hold
    set gate_in  [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set pin_time [::late_arrival $clock_pin]

    # The capture registers are the first behind the read data pins, since
    # the repairs buffered some of those nets.
    set capture {}
    array unset ::fanout_seen
    foreach iterm [$macro getITerms] {
        if {![regexp "^dout$port" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend capture {*}[::fanout_registers [$iterm getNet] 0]
    }
    set kind capture
    if {![llength $capture]} {
        set capture [::macro_registers $macro $port]
        set kind inputs
    }
    set capture [lsort -unique $capture]
    set mean [::mean [lmap inst $capture {::late_arrival [$inst findITerm CLK]}]]
    set offset [expr {$pin_time - $mean}]
    puts $out [format "%-42s %9.3f %9.3f %8.3f %8.3f %9.3f %+8.3f %d %s" \
        [string map {\\ ""} [::pin_name $clock_pin]] $setup $hold [expr {$pin_time - $gate_in}] $pin_time $mean \
        $offset [llength $capture] $kind]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    if {abs($offset) > abs($worst_skew)} {
        set worst_skew $offset
    }
}
puts $out [format "worst enable setup %.3f ns, worst enable hold %.3f ns, largest pin offset %+.3f ns" \
    $worst_setup $worst_hold $worst_skew]
close $out
utl::info EVP 914 "Enable paths of [llength $ports] macro clock gates written to $::env(PATHS_REPORT)."
if {$worst_setup < 0 || $worst_hold < 0} {
    utl::error EVP 915 "A macro clock gate's enable misses its setup or hold."
}
