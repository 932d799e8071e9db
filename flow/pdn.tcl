# ============================================================================
# pdn.tcl
# Power grid, sensor supply stack and feed points of cqw
# ============================================================================

source [file dirname [info script]]/load.tcl

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
set sensor_power $::env(SENSOR_POWER_NET)
set sensor_name $::env(SENSOR_INSTANCE)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The sensor's supply pin joins its own net first; a pin once joined keeps
# its net, so no other cell shares it.
foreach mterm [[[$block findInst $sensor_name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        add_global_connection -net $sensor_power -inst_pattern "^${sensor_name}\$" \
            -pin_pattern "^[$mterm getName]\$" -power
    }
}
add_global_connection -net $power -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set core_nets [list $power $ground]
set mesh_pitch $::env(MESH_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets $core_nets
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets $core_nets
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7 -nets $core_nets
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5 -nets $core_nets
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
    -offset 3.0 -nets $core_nets

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the macro. M5 straps over them
# join the core grid's M6. The grid keeps no halo, so core straps reach the
# rails beside each macro.
define_pdn_grid -macro -name sram -cells {^fakeram.* ^fakeregfile.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets $core_nets
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

proc overlaps {x0 y0 x1 y1 ax0 ay0 ax1 ay1} {
    return [expr {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1}]
}

# ----------------------------------------------------------------------------
# Straps at the sensor's edges
# ----------------------------------------------------------------------------

# The grid stops its M2 to M7 straps 0.048 um from the sensor's obstruction,
# where the wide-metal spacing asks 0.072 um (a marker on an M6 VSS strap in
# r10). Each strap that ends at the footprint is cut back to the clearance,
# with any via on the part removed.
set clearance [expr {round($::env(SENSOR_STRAP_CLEARANCE) * $dbu)}]
set sensor_box [[$block findInst $sensor_name] getBBox]
set sx0 [$sensor_box xMin]
set sy0 [$sensor_box yMin]
set sx1 [$sensor_box xMax]
set sy1 [$sensor_box yMax]
set kept_x0 [expr {$sx0 - $clearance}]
set kept_y0 [expr {$sy0 - $clearance}]
set kept_x1 [expr {$sx1 + $clearance}]
set kept_y1 [expr {$sy1 + $clearance}]
set trimmed 0
foreach net_name [list $power $ground] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set x0 [$sbox xMin]
            set y0 [$sbox yMin]
            set x1 [$sbox xMax]
            set y1 [$sbox yMax]
            if {![overlaps $x0 $y0 $x1 $y1 $kept_x0 $kept_y0 $kept_x1 $kept_y1]} continue
            if {[$sbox isVia]} {
                if {[[[$sbox getBlockVia] getTopLayer] getRoutingLevel] <= 7} {
                    odb::dbSBox_destroy $sbox
                }
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
            set type [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            if {$x1 - $x0 > $y1 - $y0} {
                if {$x0 < $kept_x0} { odb::dbSBox_create $swire $layer $x0 $y0 $kept_x0 $y1 $type }
                if {$x1 > $kept_x1} { odb::dbSBox_create $swire $layer $kept_x1 $y0 $x1 $y1 $type }
            } else {
                if {$y0 < $kept_y0} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $kept_y0 $type }
                if {$y1 > $kept_y1} { odb::dbSBox_create $swire $layer $x0 $kept_y1 $x1 $y1 $type }
            }
            incr trimmed
        }
    }
}
puts "pdn: $trimmed straps cut back to [microns $clearance] um from $sensor_name"

# ----------------------------------------------------------------------------
# Sensor stack
# ----------------------------------------------------------------------------

# The sensor's LEF obstructs M1 to M7, so the core grid only passes over it
# on M8 and M9. Core VDD leaves the pad footprint over the sensor, and
# VDD_SENSOR takes its place there: M8 bars on the removed VDD tracks and
# M9 bars over the whole footprint, with vias down to the sensor's own
# supply pins. The common VSS straps stay and take vias to the sensor's VSS.
set sensor [$block findInst $sensor_name]
set footprint [$sensor getBBox]
set fx0 [$footprint xMin]
set fy0 [$footprint yMin]
set fx1 [$footprint xMax]
set fy1 [$footprint yMax]
set wide_spacing [expr {round(1.0 * $dbu)}]
set bar_width [expr {round(1.6 * $dbu)}]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]


# Core VDD on M8 and M9 is cut back to one wide spacing from the footprint.
set kx0 [expr {$fx0 - $wide_spacing}]
set ky0 [expr {$fy0 - $wide_spacing}]
set kx1 [expr {$fx1 + $wide_spacing}]
set ky1 [expr {$fy1 + $wide_spacing}]
set removed_tracks {}
foreach swire [[$block findNet $power] getSWires] {
    foreach sbox [$swire getWires] {
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        if {![overlaps $x0 $y0 $x1 $y1 $kx0 $ky0 $kx1 $ky1]} continue
        if {[$sbox isVia]} {
            set layers [lmap layer [list [[$sbox getBlockVia] getBottomLayer] [[$sbox getBlockVia] getTopLayer]] { $layer getName }]
            if {[lsearch -exact $layers M8] >= 0 || [lsearch -exact $layers M9] >= 0} {
                odb::dbSBox_destroy $sbox
            }
            continue
        }
        set layer [$sbox getTechLayer]
        if {$layer ne $m8 && $layer ne $m9} continue
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        if {$layer eq $m8} {
            lappend removed_tracks [list $y0 $y1]
            if {$x0 < $kx0} { odb::dbSBox_create $swire $layer $x0 $y0 $kx0 $y1 $type }
            if {$x1 > $kx1} { odb::dbSBox_create $swire $layer $kx1 $y0 $x1 $y1 $type }
        } else {
            if {$y0 < $ky0} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $ky0 $type }
            if {$y1 > $ky1} { odb::dbSBox_create $swire $layer $x0 $ky1 $x1 $y1 $type }
        }
    }
}

# The grid's VDD port shapes on M9 are cut back the same way.
set power_port [$block findBTerm $power]
foreach bpin [$power_port getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength [lmap box $boxes { if {![overlaps {*}[lrange $box 1 end] $kx0 $ky0 $kx1 $ky1]} continue; set box }]]} continue
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $power_port]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {![overlaps $x0 $y0 $x1 $y1 $kx0 $ky0 $kx1 $ky1]} {
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            continue
        }
        if {$y0 < $ky0} { odb::dbBox_create $bpin $layer $x0 $y0 $x1 $ky0 }
        if {$y1 > $ky1} { odb::dbBox_create $bpin $layer $x0 $ky1 $x1 $y1 }
    }
    $bpin setPlacementStatus FIRM
}

# VSS straps that cross the footprint
set ground_m8 {}
set ground_m9 {}
foreach swire [[$block findNet $ground] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {![overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $fx0 $fy0 $fx1 $fy1]} continue
        if {[$sbox getTechLayer] eq $m8} { lappend ground_m8 [list [$sbox yMin] [$sbox yMax]] }
        if {[$sbox getTechLayer] eq $m9} { lappend ground_m9 [list [$sbox xMin] [$sbox xMax]] }
    }
}

# VDD_SENSOR bars: M8 on the removed VDD tracks inside the footprint, M9 at
# the least pitch across it, clear of the VSS straps.
set sensor_net [$block findNet $sensor_power]
set sensor_wire [odb::dbSWire_create $sensor_net ROUTED]
set sensor_m8 {}
foreach track [lsort -unique $removed_tracks] {
    lassign $track y0 y1
    if {$y0 < $fy0 || $y1 > $fy1} continue
    odb::dbSBox_create $sensor_wire $m8 $fx0 $y0 $fx1 $y1 STRIPE
    lappend sensor_m8 $track
}
set sensor_m9 {}
for {set x $fx0} {$x + $bar_width <= $fx1} {incr x [expr {$bar_width + $wide_spacing}]} {
    set clear 1
    foreach strap $ground_m9 {
        lassign $strap sx0 sx1
        if {$x < $sx1 + $wide_spacing && $sx0 < $x + $bar_width + $wide_spacing} { set clear 0 }
    }
    if {!$clear} continue
    odb::dbSBox_create $sensor_wire $m9 $x $fy0 [expr {$x + $bar_width}] $fy1 STRIPE
    lappend sensor_m9 [list $x [expr {$x + $bar_width}]]
}
if {![llength $sensor_m8] || ![llength $sensor_m9]} {
    error "pdn: no room for the $sensor_power stack over $sensor_name"
}

# The M9 bars are the net's own port, where its bump lands.
set sensor_port [odb::dbBTerm_create $sensor_net $sensor_power]
$sensor_port setSigType POWER
$sensor_port setIoType INOUT
set sensor_pin [odb::dbBPin_create $sensor_port]
foreach column $sensor_m9 {
    lassign $column x0 x1
    odb::dbBox_create $sensor_pin $m9 $x0 $fy0 $x1 $fy1
}
$sensor_pin setPlacementStatus FIRM

# Vias reuse the grid's own via definitions: the largest one that fits the
# crossing of the two shapes.
proc fitting_via {bottom top width height} {
    set best NULL
    set best_area 0
    foreach via [$::block getVias] {
        if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
        set fits 1
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq "NULL"} continue
            if {[$box getDX] > $width || [$box getDY] > $height} { set fits 0 }
        }
        set area [expr {[[$via getBBox] getDX] * [[$via getBBox] getDY]}]
        if {$fits && $area > $best_area} {
            set best $via
            set best_area $area
        }
    }
    if {$best eq "NULL"} {
        error "pdn: no $bottom-$top via fits a crossing of [expr {$width / double($::dbu)}] x [expr {$height / double($::dbu)}] um"
    }
    return $best
}

proc add_via {swire bottom top x0 y0 x1 y1} {
    set via [fitting_via $bottom $top [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

foreach bar $sensor_m8 {
    lassign $bar y0 y1
    foreach column $sensor_m9 {
        lassign $column x0 x1
        add_via $sensor_wire M8 M9 $x0 $y0 $x1 $y1
    }
}

# The sensor's supply pins on M7 take vias up to the M8 bars of their net.
set ground_wire [odb::dbSWire_create [$block findNet $ground] ROUTED]
foreach iterm [$sensor getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set bars [expr {$type eq "POWER" ? $sensor_m8 : $ground_m8}]
    set swire [expr {$type eq "POWER" ? $sensor_wire : $ground_wire}]
    set joined 0
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "M7"} continue
        foreach bar $bars {
            lassign $bar y0 y1
            set cy0 [expr {max($y0, [$rect yMin])}]
            set cy1 [expr {min($y1, [$rect yMax])}]
            if {$cy1 - $cy0 < $y1 - $y0} continue
            add_via $swire M7 M8 [$rect xMin] $cy0 [$rect xMax] $cy1
            incr joined
        }
    }
    if {!$joined} {
        error "pdn: supply pin [[$iterm getMTerm] getName] of $sensor_name has no M7 shape under an M8 bar of its net"
    }
}

foreach net [list $power $ground $sensor_power] {
    check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Each rail is fed over pad-sized areas on its own M9 straps, in two rows
# PAD_PITCH apart about the strip's middle and PAD_PITCH apart along each
# row. VDD pads start half a pitch to either side of the sensor's centre
# and VSS pads lie halfway between them, so the nearest VDD pads stay half
# a pitch from the sensor's own pad. Sign-off takes the points on the
# straps under each pad as power.sources.
set pad_pitch [expr {round($::env(PAD_PITCH) * $dbu)}]
set pad_half [expr {round($::env(PAD_SIZE) * $dbu / 2)}]
set point_step [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]
set sensor_centre [expr {($fx0 + $fx1) / 2}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_rows [list [expr {$middle - $pad_pitch / 2}] [expr {$middle + $pad_pitch / 2}]]
set first_pad [dict create \
    $power [expr {[$core xMin] + ($sensor_centre - $pad_pitch / 2 - [$core xMin]) % $pad_pitch}] \
    $ground [expr {[$core xMin] + ($sensor_centre - [$core xMin]) % $pad_pitch}]]

proc m9_straps {net} {
    set straps {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $straps
}

# Points every two um along each strap under a pad centred at (x, y)
proc pad_points {straps x y} {
    set points {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 <= $x - $::pad_half || $x0 >= $x + $::pad_half} continue
        set cx [expr {($x0 + $x1) / 2}]
        for {set py [expr {max($y0, $y - $::pad_half)}]} {$py <= min($y1, $y + $::pad_half)} {incr py $::point_step} {
            lappend points [list $cx $py]
        }
    }
    return $points
}

set sources {}
dict for {net start} $first_pad {
    set straps [m9_straps $net]
    set pads 0
    for {set x $start} {$x < [$core xMax]} {incr x $pad_pitch} {
        foreach y $pad_rows {
            set points [pad_points $straps $x $y]
            if {![llength $points]} {
                error "pdn: no $net strap under the pad at [microns $x] um"
            }
            dict lappend sources $net {*}$points
            incr pads
        }
    }
    puts "pdn: $net has $pads pads"
}
dict set sources $sensor_power [pad_points [m9_straps $sensor_power] \
    $sensor_centre [expr {($fy0 + $fy1) / 2}]]

set toml [open $::env(BUILD_DIR)/power_sources.toml w]
puts $toml "# Generated by flow/pdn.tcl: feed points of each supply net on its M9 pads"
puts $toml "\[power.sources\]"
dict for {net points} $sources {
    set entries [lmap point $points {
        format {["M9", %.3f, %.3f]} [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
    }]
    puts $toml "$net = \[\n    [join $entries ",\n    "],\n\]"
    set vsrc [open $::env(BUILD_DIR)/power_sources_$net.vsrc w]
    foreach point $points {
        puts $vsrc [format "%.3f, %.3f, 1.6, 0.63" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }
    close $vsrc
    puts [format "pdn: %s fed at %d points" $net [llength $points]]
}
close $toml

save_stage 3_pdn
