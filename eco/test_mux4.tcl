# -----------------------------------------------------------------------------
# test_mux4.tcl
# mux4 rebuild of the ECO on a copy
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] eco_cells.tcl]

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_FROZEN_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set ::banned [dict create]
foreach name [::read_list $::env(ECO_KIT)/banned_cells.txt] {
    dict set ::banned $name 1
}
set failures {}

# ---- Two mux4 on signal nets ------------------------------------------------
# The frozen layout holds no mux4, so two are placed here, in memory only,
# with inputs on existing signal nets and outputs on nets of their own.
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
        lappend nets $net
    }
}
foreach index {0 1} drive {1 4} {
    set mux4 [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__mux4_$drive] test_mux4_$index]
    foreach pin {A0 A1 A2 A3 S0 S1} net [lrange $nets [expr {100 + 6 * $index}] [expr {105 + 6 * $index}]] {
        [$mux4 findITerm $pin] connect $net
    }
    [$mux4 findITerm X] connect [odb::dbNet_create $block test_mux4_out_$index]
    $mux4 setLocation 1000000 500000
    $mux4 setPlacementStatus PLACED
}

# ---- Rebuild ----------------------------------------------------------------
set found [lmap inst [::banned_insts] {expr {[string match *__mux4_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "mux4 found by query: [llength $found]"
if {[llength $found] != 2} {
    lappend failures "the query found [llength $found] mux4, not 2"
}
foreach inst $found {
    set name  [$inst getName]
    set cells [::rebuild_mux4 $inst]
    puts "$name rebuilt as [lmap cell $cells {list [$cell getName] [string range [[$cell getMaster] getName] 16 end]}]"
}
set left [lmap inst [::banned_insts] {expr {[string match *__mux4_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $left]} {
    lappend failures "[llength $left] mux4 are left"
}
set driver [[::driver_pin [$block findNet test_mux4_out_1]] getInst]
if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__mux2_4"} {
    lappend failures "test_mux4_out_1 is driven by [[$driver getMaster] getName], not mux2_4"
}

# ---- Proof ------------------------------------------------------------------
# The proof must hold for the ECO's wiring and fail with the selects
# exchanged.
set mux4 [$db findMaster sky130_fd_sc_hd__mux4_1]
set mux2 [$db findMaster sky130_fd_sc_hd__mux2_1]
set swapped {
    low  {A0 A0  A1 A1   S S1}
    high {A0 A2  A1 A3   S S1}
    out  {A0 low A1 high S S0}
}
set good [::prove_mux4 $mux4 $mux2 $mux2 $::mux4_cone]
set bad  [::prove_mux4 $mux4 $mux2 $mux2 $swapped]
puts "proof: ECO wiring $good, selects exchanged $bad"
if {!$good || $bad} {
    lappend failures "the proof gave $good for the ECO wiring and $bad with the selects exchanged"
}

# ---- Verdict ----------------------------------------------------------------
foreach failure $failures {
    puts "FAIL: $failure"
}
puts [expr {[llength $failures] ? "mux4 test: [llength $failures] failures" : "mux4 test: pass"}]
exit [expr {[llength $failures] > 0}]
