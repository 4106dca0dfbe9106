# -----------------------------------------------------------------------------
# route_nets.tcl
# Routing of listed nets around held wiring
# -----------------------------------------------------------------------------
# The router moves neighbouring wires of a routed database when it routes a
# few nets into it. In this scratch session every other net is made special,
# so that it is not routed, and those near the listed nets keep their wiring
# as special wires, which the router treats as fixed. The listed nets' routes
# are then spliced into the layout (eco/splice_routes.py).

read_lef $::env(TECH_VIEW_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF_IN)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ROUTE_MARGIN) * $dbu)}]

# Shapes of a wire as special wires of its net, on the given layers only (all
# when none are given)
proc ::hold_wire {net wire layers} {
    set shape [odb::dbShape]
    set swire [odb::dbSWire_create $net ROUTED]
    set items [odb::dbWireShapeItr]
    $items begin $wire
    set count 0
    while {[$items next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[dict size $layers] && ![dict exists $layers [[$via getTopLayer] getName]]} {
                continue
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            if {[dict size $layers] && ![dict exists $layers [[$shape getTechLayer] getName]]} {
                continue
            }
            # A special wire needs an even width, so patches of odd size grow
            # by one unit.
            set x_max [expr {[$shape xMax] + ([$shape xMax] - [$shape xMin]) % 2}]
            set y_max [expr {[$shape yMax] + ([$shape yMax] - [$shape yMin]) % 2}]
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max $y_max NONE
        }
        incr count
    }
    return $count
}

# ---- Listed nets ------------------------------------------------------------
# Wiring of a listed net above ROUTE_KEEP_ABOVE stays as it was, as special
# wires of the net itself, so that the router joins it again from below and
# the masks above are not changed.
set keep_above ""
if {[info exists ::env(ROUTE_KEEP_ABOVE)]} {
    set keep_above $::env(ROUTE_KEEP_ABOVE)
}
set tech [[ord::get_db] getTech]
set kept_layers [dict create]
if {$keep_above ne ""} {
    set above 0
    foreach layer [$tech getLayers] {
        if {$above && [$layer getType] in {ROUTING CUT}} {
            dict set kept_layers [$layer getName] 1
        }
        if {[$layer getName] eq $keep_above} {
            set above 1
        }
    }
}
set listed [dict create]
set text [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $text]] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error EVP 601 "No net $name to route."
    }
    dict set listed $name $net
}
close $text

# Boxes around each listed net's pins, widened by the margin
set regions {}
dict for {name net} $listed {
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    lappend regions [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    if {[$net getWire] ne "NULL"} {
        if {[dict size $kept_layers]} {
            ::hold_wire $net [$net getWire] $kept_layers
        }
        odb::dbWire_destroy [$net getWire]
    }
}

# ---- Joins ------------------------------------------------------------------
# A net in ROUTE_JOINS keeps its wiring, as special wires of its own, and
# only the branch from its new pin to a join point on that wiring is routed.
# Its other pins are left out here, and the join point becomes a pin.
set joined [dict create]
if {[info exists ::env(ROUTE_JOINS)] && [file exists $::env(ROUTE_JOINS)]} {
    set tech [[ord::get_db] getTech]
    set text [open $::env(ROUTE_JOINS)]
    foreach line [split [string trim [read $text]] \n] {
        if {[llength $line] != 8} {
            continue
        }
        lassign $line name inst_name pin_name layer x_min y_min x_max y_max
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $joined [$net getName]]} {
            utl::error EVP 604 "Join of net $name: no such net, or joined twice in one round."
        }
        set name [$net getName]
        dict set joined $name 1
        dict set listed $name $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] ne $inst_name || [[$iterm getMTerm] getName] ne $pin_name} {
                $iterm disconnect
            }
        }
        if {[$net getWire] ne "NULL"} {
            ::hold_wire $net [$net getWire] {}
            odb::dbWire_destroy [$net getWire]
        }
        set bterm [odb::dbBTerm_create $net "join_${inst_name}_$pin_name"]
        $bterm setIoType INOUT
        set bpin  [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus PLACED
        set box [[$block findInst $inst_name] getBBox]
        lappend regions [list [expr {min($x_min, [$box xMin]) - $margin}] [expr {min($y_min, [$box yMin]) - $margin}] \
            [expr {max($x_max, [$box xMax]) + $margin}] [expr {max($y_max, [$box yMax]) + $margin}]]
    }
    close $text
}
utl::info EVP 605 "Nets routed whole: [expr {[dict size $listed] - [dict size $joined]}], joined: [dict size $joined]."

proc ::meets {regions x_min y_min x_max y_max} {
    foreach region $regions {
        lassign $region r_x_min r_y_min r_x_max r_y_max
        if {$x_min <= $r_x_max && $x_max >= $r_x_min && $y_min <= $r_y_max && $y_max >= $r_y_min} {
            return 1
        }
    }
    return 0
}

# ---- Held wiring ------------------------------------------------------------
set held    0
set shapes  0
set shape   [odb::dbShape]
foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[::meets $regions [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr shapes [::hold_wire $net $wire {}]
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
utl::info EVP 602 "Routing [dict size $listed] nets; $held nets nearby held as $shapes special shapes."

# ---- Reserved pins ------------------------------------------------------------
# New pins that a later round joins keep met1 free above them, so that this
# round's routes do not shut them in.
if {[info exists ::env(ROUTE_RESERVE)] && [file exists $::env(ROUTE_RESERVE)]} {
    set met1 [[[ord::get_db] getTech] findLayer met1]
    set reserve [expr {round(0.2 * $dbu)}]
    set text [open $::env(ROUTE_RESERVE)]
    foreach line [split [string trim [read $text]] \n] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line inst_name pin_name
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        odb::dbObstruction_create $block $met1 [expr {[$box xMin] - $reserve}] [expr {[$box yMin] - $reserve}] \
            [expr {[$box xMax] + $reserve}] [expr {[$box yMax] + $reserve}]
    }
    close $text
}

# ---- Blockages ---------------------------------------------------------------
# Spots where the routed layout's own check found a listed net too close to a
# held wire, which the router here does not see in the special wire, are kept
# clear in the next round.
if {[info exists ::env(ROUTE_BLOCKAGES)] && [file exists $::env(ROUTE_BLOCKAGES)]} {
    set tech [[ord::get_db] getTech]
    set text [open $::env(ROUTE_BLOCKAGES)]
    foreach line [split [string trim [read $text]] \n] {
        if {[llength $line] != 5} {
            continue
        }
        lassign $line layer x_min y_min x_max y_max
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($x_min * $dbu)}] \
            [expr {round($y_min * $dbu)}] [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
        utl::info EVP 603 "Blockage on $layer at $x_min $y_min $x_max $y_max."
    }
    close $text
}

# ---- Route ------------------------------------------------------------------
source flow/route_layers.tcl
set layer_args {}
if {[info exists ::env(ROUTE_LAYERS)] && $::env(ROUTE_LAYERS) ne ""} {
    set_routing_layers -signal $::env(ROUTE_LAYERS)
    lassign [split $::env(ROUTE_LAYERS) -] bottom top
    set layer_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
global_route -verbose
detailed_route -droute_end_iter 64 -output_drc $::env(ROUTE_DRC) -verbose 1 {*}$layer_args
check_antennas -report_file $::env(ROUTE_ANTENNA)

write_def $::env(ROUTE_OUT_DEF)
