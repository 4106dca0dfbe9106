# -----------------------------------------------------------------------------
# fix_paths.tcl
# Timing paths through the fix's and2 gates
# -----------------------------------------------------------------------------
# One corner a session, on sign-off's extracted parasitics of that corner.
read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc constraints/evp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# ---- Gates ------------------------------------------------------------------
set gates {}
set text [open $::env(FIX_REPORT)]
foreach line [split [read $text] \n] {
    if {[regexp {^\s*(\d+)\s+(spare_g\d+_and2)\s} $line -> lane gate]} {
        lappend gates $lane $gate
    }
}
close $text
if {[llength $gates] != 16} {
    utl::error EVP 901 "Expected the and2 of eight lanes in $::env(FIX_REPORT), found [expr {[llength $gates] / 2}]."
}

# ---- Paths ------------------------------------------------------------------
# Setup and hold through each input: A carries ev_valid, B carries run.
set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-5s %-18s %-5s %-6s %10s %10s  %-36s %s" Lane Gate Input Check "Slack (ns)" "Arr (ns)" \
    Startpoint Endpoint]
foreach {lane gate} $gates {
    foreach pin {A B} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through [get_pins $gate/$pin] -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                utl::error EVP 902 "No $check path through $gate/$pin."
            }
            set path [lindex $paths 0]
            puts $out [format "%-5d %-18s %-5s %-6s %10.3f %10.3f  %-36s %s" $lane $gate $pin $check \
                [expr {[$path slack] * 1e9}] [expr {[$path data_arrival_time] * 1e9}] \
                [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
    }
}
close $out
utl::info EVP 903 "Paths through [expr {[llength $gates] / 2}] gates written to $::env(PATHS_REPORT)."
