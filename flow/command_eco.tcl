# ============================================================================
# command_eco.tcl
# Release 2.1 patch connected to spares, wires of touched nets removed
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

proc touch_net {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] $net
    }
}

# Spares and their tie nets are dont_touch. Each edit lifts that for the
# cell and nets it changes and puts it back, so the database differs from
# release 2.0 in connections alone.
proc with_touch {objects body} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc spare_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: $inst_name or $net_name not found"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch_net $old
    touch_net $net
    with_touch [list $inst $old $net] {
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc spare_free {inst_name pin} {
    set inst [$::block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch_net $old
    with_touch [list $inst $old] {
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 9_eco_released

set out [open $eco_dir/eco/released_cells.txt w]
foreach inst [$block getInsts] {
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $out

# ----------------------------------------------------------------------------
# Patch on the spares
# ----------------------------------------------------------------------------

set touched [dict create]
source $eco_dir/eco/spare_patch.tcl

# A swept gate's output net that has nothing left on it goes with it.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        dict unset touched $name
        puts "eco: net $name removed, nothing left on it"
    }
}
global_connect

# ----------------------------------------------------------------------------
# Hand-over to the route
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires. They are routed in a session of
# their own with every other net held as special wiring.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $eco_dir/eco/touched.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
close [open $eco_dir/eco/new_cells.txt w]
puts "eco: [dict size $touched] nets to route"

save_stage 9_eco_placed
