# -----------------------------------------------------------------------------
# acquisition_power.tcl
# Power of a routed netlist from a simulated activity
# -----------------------------------------------------------------------------

# ---- Design -----------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design evp
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc constraints/evp_func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# ---- Activity ---------------------------------------------------------------
# One line of duration in ns, then net, toggles and time high in ns. The run
# simulates the netlist without delays, so every pin of a net takes the net's
# activity.
set file [open $::env(POWER_ACTIVITY)]
set duration [gets $file]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name toggles high
    set activity($name) [list [expr {$toggles / $duration}] [expr {$high / $duration}]]
}
close $file

set nets  0
set found 0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    incr nets
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} continue
    incr found
    lassign $activity($name) density duty
    set_power_activity -pins $pins -density $density -duty $duty
}
foreach port [get_ports -quiet *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
puts "ACTIVITY nets $found of $nets, duration $duration ns"

# ---- Parasitics -------------------------------------------------------------
report_parasitic_annotation

# ---- Power ------------------------------------------------------------------
foreach macro $::env(POWER_MACROS) {
    puts "MACRO $macro [llength [get_cells -quiet -filter "ref_name == $macro" *]]"
}
report_power -format json -digits 6 > $::env(POWER_REPORT)
puts "POWER written $::env(POWER_REPORT)"
