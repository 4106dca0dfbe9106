# -----------------------------------------------------------------------------
# write_views.tcl
# Hand-off views of a final database, one kind a session
# -----------------------------------------------------------------------------
set step  $::env(VIEW_STEP)
set start [clock milliseconds]

# ---- Libraries --------------------------------------------------------------
# Every timing session loads one corner of the cells with the typical-only
# memory views, so that no view mixes corners.
if {$step ne "abstract"} {
    read_liberty $::env(CORNER_LIB)
    foreach lib $::env(SRAM_VIEW_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(LAYOUT_ODB)

switch $step {
    abstract {
        # ---- Abstract and netlist -------------------------------------------
        # The obstructions follow the shapes rather than covering each layer,
        # so that the 10 um margin stays open for the top's met5 to meet the
        # ends of the supply straps.
        write_abstract_lef $::env(VIEW_LEF)

        # Fill and tap cells have no Liberty and no signal pin, so the netlist
        # leaves them out. Decap cells stay.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[regexp {__(fill|tapvpwrvgnd)_\d+$} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
        set written [list $::env(VIEW_LEF) $::env(VIEW_NETLIST)]
    }

    spef {
        # ---- Parasitics -----------------------------------------------------
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(VIEW_SPEF)
        set written [list $::env(VIEW_SPEF)]
    }

    sdc {
        # ---- Constraints ----------------------------------------------------
        # The mode file is read as sign-off reads it, behind the tree and on
        # extracted wires, so that the port budgets resolve to register clock
        # pins. write_sdc then gives the values without the helper.
        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        read_sdc constraints/evp_$::env(VIEW_MODE).sdc
        set_propagated_clock [all_clocks]
        write_sdc -digits 6 $::env(VIEW_SDC)
        set written [list $::env(VIEW_SDC)]
    }

    liberty {
        # ---- Timing model ---------------------------------------------------
        # The driving cells come out of the constraints first, because the
        # model would count the drive of the clock ports into every arc.
        set source [open $::env(VIEW_SDC)]
        set kept {}
        set dropped 0
        foreach line [split [read $source] \n] {
            if {[string match set_driving_cell* $line]} {
                incr dropped
                continue
            }
            lappend kept $line
        }
        close $source
        if {!$dropped} {
            puts "write_views: no set_driving_cell in $::env(VIEW_SDC), so it is not a mode file of evp"
            exit 1
        }
        set undriven $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_SDC)]]_undriven.sdc
        set target [open $undriven w]
        puts $target [join $kept \n]
        close $target

        read_sdc $undriven
        read_spef $::env(VIEW_SPEF)
        write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name evp $::env(VIEW_LIBERTY)
        puts "write_views: $dropped driving cells left out of the model's constraints"
        set written [list $::env(VIEW_LIBERTY)]
    }

    default {
        puts "write_views: unknown step '$step'"
        exit 1
    }
}

puts [format "write_views: %s in %.1f s" [join $written ", "] [expr {([clock milliseconds] - $start) / 1000.0}]]
