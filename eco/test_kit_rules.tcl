# -----------------------------------------------------------------------------
# test_kit_rules.tcl
# Capacitance rise of the updated extraction rules
# -----------------------------------------------------------------------------
set pdk_rules_dir $::env(PDK_RULES_DIR)
set rules_dir     $::env(RULES_DIR)
set work          $::env(TEST_DIR)
set tolerance     $::env(TOLERANCE)
set failures      0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# ---- Kit record -------------------------------------------------------------
# The factors and the router's capacitance come from the generator's record,
# never from the folder under test, so that plain copies of the rules fail.
# The place-and-route tool finds no JSON package, so the two flat objects are
# read by pattern.
proc record_table {text key} {
    if {![regexp "\"$key\":\\s*\\{(\[^\}\]*)\\}" $text -> body]} {
        error "no $key"
    }
    set table {}
    foreach {-> layer value} [regexp -all -inline {"(\w+)":\s*([-+0-9.eE]+)} $body] {
        dict set table $layer $value
    }
    if {![dict size $table]} {
        error "empty $key"
    }
    return $table
}

if {[catch {
    set record [open $::env(KIT_RECORD)]
    set text [read $record]
    close $record
    set factors          [record_table $text layer_factors]
    set unit_capacitance [record_table $text router_capacitance]
} message]} {
    fail "kit record $::env(KIT_RECORD): $message"
    exit 1
}
foreach layer [dict keys $factors] {
    if {![dict exists $unit_capacitance $layer]} {
        fail "kit record: no router capacitance for $layer"
        exit 1
    }
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
file mkdir $work

# ---- Net choice -------------------------------------------------------------
# Wire length by layer from the routed shapes, vias left out
proc layer_lengths {net} {
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set width [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY]) - $width}]
    }
    return $lengths
}

proc share {lengths layers} {
    set total 0
    set part  0
    dict for {layer length} $lengths {
        incr total $length
        if {$layer in $layers} {
            incr part $length
        }
    }
    return [expr {$total ? double($part) / $total : 0.0}]
}

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    lappend candidates [list [[$net getWire] getLength] $net]
}
set candidates [lsort -integer -decreasing -index 0 $candidates]

# The longest net overall and the longest that lies mostly on one layer,
# searched among the 3000 longest nets. The met2 net tells apart a shift of
# the rules' metal numbering by one layer, which moves met2 to the factor of
# met3.
set chosen [dict create mixed [lindex $candidates 0 1]]
foreach {label layers least} {met1_met2 {met1 met2} 0.9 met2 {met2} 0.7 met4 {met4} 0.6} {
    foreach candidate [lrange $candidates 0 2999] {
        set net [lindex $candidate 1]
        if {[share [layer_lengths $net] $layers] >= $least} {
            dict set chosen $label $net
            break
        }
    }
    if {![dict exists $chosen $label]} {
        fail "no net with $least of its length on $layers"
    }
}

# Expected rise from the share of each layer in the net's wire capacitance
set names {}
dict for {label net} $chosen {
    set lengths [layer_lengths $net]
    set base 0.0
    set scaled 0.0
    set text {}
    dict for {layer length} $lengths {
        set capacitance [expr {$length * [dict get $unit_capacitance $layer]}]
        set base   [expr {$base + $capacitance}]
        set scaled [expr {$scaled + $capacitance * [dict get $factors $layer]}]
        lappend text [format "%s %.0f" $layer [expr {$length / double([$block getDbUnitsPerMicron])}]]
    }
    dict set expected [$net getName] [expr {100.0 * ($scaled / $base - 1.0)}]
    dict set labels [$net getName] $label
    lappend names [$net getName]
    puts [format "net %-9s %-10s um: %s" $label [$net getName] [join $text ", "]]
}

# ---- Extraction -------------------------------------------------------------
# Total capacitance of each net in a SPEF, pin capacitance not included
proc spef_totals {path} {
    set text [open $path]
    set map {}
    set totals {}
    set scale 1.0
    foreach line [split [read $text] \n] {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $line -> value unit]} {
            set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
            dict set map $key $name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
            dict set totals $name [expr {$total * $scale}]
        }
    }
    close $text
    return $totals
}

define_process_corner -ext_model_index 0 X
foreach corner {min nom max} {
    set runs [dict create kit $pdk_rules_dir/rules.openrcx.sky130A.$corner.calibre \
                          new $rules_dir/rcx_$corner.rules]
    set totals {}
    dict for {run rules} $runs {
        set spef $work/${run}_$corner.spef
        file delete $spef
        set start [clock milliseconds]
        if {![file isfile $rules]} {
            fail "$corner: no rules file $rules"
            continue
        }
        if {[catch {
            extract_parasitics -ext_model_file $rules
            write_spef -nets $names $spef
        } message]} {
            fail "$corner: extraction with $rules: $message"
            continue
        }
        puts [format "extract %s %s: %.1f s" $corner $run [expr {([clock milliseconds] - $start) / 1000.0}]]
        dict set totals $run [spef_totals $spef]
    }
    if {[dict size $totals] != 2} {
        continue
    }

    # ---- Verdict ------------------------------------------------------------
    foreach name $names {
        set label [dict get $labels $name]
        if {![dict exists $totals kit $name] || ![dict exists $totals new $name]} {
            fail "$corner $label $name: no capacitance in the SPEF"
            continue
        }
        set before [dict get $totals kit $name]
        set after  [dict get $totals new $name]
        set rise   [expr {$before > 0 ? 100.0 * ($after / $before - 1.0) : 0.0}]
        set want   [dict get $expected $name]
        set line   [format "%s %-9s %-10s %8.2f fF -> %8.2f fF  rise %5.2f %%  expected %5.2f %% +/- %.1f" \
                        $corner $label $name $before $after $rise $want $tolerance]
        if {$before > 0 && abs($rise - $want) <= $tolerance} {
            puts "PASS $line"
        } else {
            fail $line
        }
    }
}

puts "kit rules test: [expr {$failures ? "$failures failures" : "pass"}]"
exit [expr {$failures > 0}]
