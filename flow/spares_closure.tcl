# ============================================================================
# spares_closure.tcl
# Second repair round on release 2.0's routed layout
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set reports $::env(BUILD_DIR)/reports

# CLOSURE_STAGE names the round: the first works on the ECO stage's layout,
# the second on the first's, with every wire extracted as routed.
set stage $::env(CLOSURE_STAGE)

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

# The first round's buffers on long nets across the staging columns,
# placed before their wires existed, left slew misses on the routed wires,
# and sign-off reads setup a few ps below the flow's figure. A second round
# works from the extracted wires with a setup margin for that difference.
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)

# The port delays count from the register clock pin nearest the mean
# arrival, chosen when the constraints are read. Read before extraction,
# the choice follows the placement's wire estimate and moved the port
# budgets by up to 40 ps between two rounds on nearly the same layout;
# read again on the extracted wires, it is made as sign-off makes it.
read_constraints
report_stage ${stage}_before

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Pins over the slew limit on the extracted wires, with their drivers.
# Buffers that drive a long wire across a staging column are given the
# strongest size, since a new buffer placed before its wire exists lands on
# the far side again, and are kept from the setup repair, which sized them
# down.
proc slew_misses {} {
    set report [file join $::env(BUILD_DIR) reports ${::stage}_slew.rpt]
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set misses {}
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
        } else {
            set source [[$iterm getNet] getFirstOutput]
            if {$source eq "NULL"} continue
            set driver [$source getInst]
        }
        lappend misses [list $driver $iterm]
    }
    close $stream
    return $misses
}

set strongest [[ord::get_db] findMaster $::env(CLOSURE_BUFFER)]
set sized 0
set misses [slew_misses]
set drivers {}
foreach miss $misses {
    set driver [lindex $miss 0]
    dict set drivers [$driver getName] $driver
}
foreach driver [dict values $drivers] {
    if {[string match BUF* [[$driver getMaster] getName]]} {
        $driver swapMaster $strongest
        $driver setDoNotTouch 1
        incr sized
    }
}
puts "closure: $sized buffers on slew misses sized to $::env(CLOSURE_BUFFER)"

# A two-pin net on a slew miss whose routed wire runs far round the
# straight line between its pins (the router's way round a full staging
# pin channel) gets a buffer at the middle of its routed path, which halves
# each wire. The path is read from the stage's DEF, which holds the same
# wires as the database.
set detours {}
foreach miss $misses {
    set iterm [lindex $miss 1]
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    dict set detours [$net getName] $iterm
}
set detour_buffers {}
if {[dict size $detours] > 0} {
    set lines [exec python3 scripts/route_midpoint.py \
        [file rootname $::env(STAGE_INPUT)].def {*}[dict keys $detours]]
    foreach line [split $lines \n] {
        if {![regexp {^net (\S+) pins .* routed ([\d.]+) half_perimeter ([\d.]+) mid ([\d.]+) ([\d.]+)$} \
                $line -> net_name routed straight mid_x mid_y]} {
            error "closure: cannot read the routed midpoint line: $line"
        }
        puts "closure: net $net_name routed $routed um for $straight um between its pins"
        if {$routed < $::env(CLOSURE_DETOUR_LENGTH) || $routed < $::env(CLOSURE_DETOUR_RATIO) * $straight} continue
        lappend detour_buffers [list [dict get $detours $net_name] $mid_x $mid_y]
    }
}

# Port registers later than their clock's mean arrival by more than
# CLOSURE_PORT_LATE: their leaf buffers are sized to CLOSURE_LEAF_BUFFER and
# a single-drive clock gate above them to CLOSURE_GATE. Sign-off reads such
# a register up to 10 ps later than the flow's extraction does.
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set data_inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set registers {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
        dict set registers [get_full_name $cell] 1
    }
    return $registers
}

set on_ports [port_registers]
set leaf_master [[ord::get_db] findMaster $::env(CLOSURE_LEAF_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(CLOSURE_GATE)]
set leaves {}
set gates {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if {[llength $pins] == 0} continue
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $pins]}]
    set late 0
    foreach pin $pins {
        if {![dict exists $on_ports [get_full_name [get_cells -of_objects $pin]]]} continue
        if {[get_property $pin arrival_max_rise] - $mean <= $::env(CLOSURE_PORT_LATE)} continue
        incr late
        set source [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$source eq "NULL"} continue
        set leaf [$source getInst]
        if {[string match BUF* [[$leaf getMaster] getName]]} {
            dict set leaves [$leaf getName] $leaf
        }
        # Up the tree to the clock gate, through buffers only
        set up $leaf
        while {$up ne "NULL" && [string match BUF* [[$up getMaster] getName]]} {
            set input [[[$up findITerm A] getNet] getFirstOutput]
            set up [expr {$input eq "NULL" ? "NULL" : [$input getInst]}]
        }
        if {$up ne "NULL" && [string match ICGx1_* [[$up getMaster] getName]]} {
            dict set gates [$up getName] $up
        }
    }
    puts [format "closure: %s mean arrival %.1f ps at the slow corner, %d port registers later by over %s ps" \
        $name $mean $late $::env(CLOSURE_PORT_LATE)]
}
foreach leaf [dict values $leaves] {
    if {[[$leaf getMaster] getName] ne $::env(CLOSURE_LEAF_BUFFER)} {
        $leaf swapMaster $leaf_master
    }
}
foreach gate [dict values $gates] {
    $gate swapMaster $gate_master
}
puts "closure: leaves sized to $::env(CLOSURE_LEAF_BUFFER): [lsort [dict keys $leaves]]"
puts "closure: gates sized to $::env(CLOSURE_GATE): [lsort [dict keys $gates]]"

# Slew repair by new buffers is left out: its buffers, placed before their
# wires exist, were the cause of the misses that this round mends.
remove_fillers
global_route -start_incremental

set index 0
foreach item $detour_buffers {
    lassign $item load mid_x mid_y
    set net [$load getNet]
    set buffer [odb::dbInst_create $block $strongest closure_detour_$index]
    set wire [odb::dbNet_create $block closure_detour_net_$index]
    $load disconnect
    $load connect $wire
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    $buffer setLocation [expr {round($mid_x * $dbu)}] [expr {round($mid_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "closure: [$buffer getName] at $mid_x $mid_y um splits [$net getName] before [[$load getInst] getName]/[[$load getMTerm] getName]"
    incr index
}
if {[worst_slack -max -corner slow] < $::env(CLOSURE_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN)
}
if {[worst_slack -min -corner fast] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are routed again.
# A cell that only changed threshold flavour keeps its footprint and pins,
# and so its wires.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
}
set changed {}
set flavours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    if {[info exists before($name)] && [lrange $before($name) 1 2] eq [lrange $now 1 2]
        && [footprint [lindex $before($name) 0]] eq [footprint [lindex $now 0]]} {
        incr flavours
        continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "closure: [llength $locked] cells held, $flavours changed flavour only, [dict size $changed] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage $stage

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
read_constraints
report_stage $stage
