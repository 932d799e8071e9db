# ============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of cqw
# ============================================================================

source [file dirname [info script]]/load.tcl

set tech [ord::get_db_tech]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Track origin and pitch of a layer, in um from the die origin
proc tracks {layer} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set direction [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    set places [lrange [$grid getGrid$direction] 0 1]
    return [list [microns [lindex $places 0]] [microns [expr {[lindex $places 1] - [lindex $places 0]}]]]
}

# Instances of one master whose names match a pattern, in natural order
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# The index in each name that takes the given number of values. Banks named
# even and odd count as 0 and 1.
proc name_index {names count} {
    set fields [lmap name $names {
        regexp -all -inline {\d+} [string map {even 0 odd 1} $name]
    }]
    set width [llength [lindex $fields 0]]
    for {set position [expr {$width - 1}]} {$position >= 0} {incr position -1} {
        set values [lsort -unique -integer [lmap field $fields { lindex $field $position }]]
        if {[llength $values] == $count} {
            return [lmap field $fields { lsearch -exact $values [lindex $field $position] }]
        }
    }
    error "floorplan: no index in {$names} takes $count values"
}

# A macro's M4 signal pins, as offsets from its lower edge
proc pin_offsets {master_name} {
    set offsets {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M4"} {
                    lappend offsets [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
    }
    return [lsort -unique -real $offsets]
}

proc on_track {value origin pitch} {
    set steps [expr {($value - $origin) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Lower edge in core coordinates, on a row edge, at or beyond the wanted one
# in the given direction, where every M4 pin of the macro lands on a track.
proc track_row {master orientation y direction} {
    lassign [master_size $master] width height
    lassign [tracks M4] origin pitch
    set row [expr {$direction eq "up" ? ceil($y / $::row_height - 1e-9) : floor($y / $::row_height + 1e-9)}]
    for {set step 0} {$step < 16} {incr step} {
        set bottom [expr {$row * $::row_height}]
        set fits 1
        foreach offset [pin_offsets $master] {
            if {$orientation in {MX R180}} {
                set offset [expr {$height - $offset}]
            }
            if {![on_track [expr {$::core_y + $bottom + $offset}] $origin $pitch]} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $bottom
        }
        set row [expr {$direction eq "up" ? $row + 1 : $row - 1}]
    }
    error "floorplan: no row puts the pins of $master on M4 tracks"
}

# Places a macro with its pins facing west or east, on the site grid in x
# and on the row edge nearest the wanted height in y that puts its pins on
# tracks, trying both vertical flips.
proc place_facing {name x y side direction} {
    set master [[[$::block findInst $name] getMaster] getName]
    set best {}
    foreach orientation [expr {$side eq "west" ? {R0 MX} : {MY R180}}] {
        set bottom [track_row $master $orientation $y $direction]
        set distance [expr {abs($bottom - $y)}]
        if {![llength $best] || $distance < [lindex $best 0] - 1e-9} {
            set best [list $distance $bottom $orientation]
        }
    }
    lassign $best distance bottom orientation
    set x [expr {round($x / $::site_width) * $::site_width}]
    place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $bottom}]] \
        -orientation $orientation -exact
    [$::block findInst $name] setPlacementStatus FIRM
    return $bottom
}

# Cuts the rows that cross a box, in um, keeping their pieces to either side
proc remove_rows {x0 y0 x1 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [um $y0] || [$box yMin] >= [um $y1] || [$box xMax] <= [um $x0] || [$box xMin] >= [um $x1]} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set pieces [list [list [$box xMin] [expr {([um $x0] - [$box xMin]) / $step}]] \
                         [list [expr {[$box xMin] + int(ceil(([um $x1] - [$box xMin]) / double($step))) * $step}] -1]]
        lset pieces 1 1 [expr {([$box xMax] - [lindex $pieces 1 0]) / $step}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        foreach piece $pieces suffix {a b} {
            lassign $piece start count
            if {$count > 0} {
                odb::dbRow_create $::block ${name}_$suffix $site $start $origin_y $orient HORIZONTAL $count $step
            }
        }
    }
}

proc region {name} {
    return [lmap x $::env($name) { expr {$x * $::scale} }]
}

proc floor_sites {x} {
    return [expr {floor($x / $::site_width + 1e-9) * $::site_width}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set core_x $margin
set core_y $margin
set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set scale [expr {$core_width / $::env(REGION_WIDTH)}]

# A first outline only lays the tracks that the height depends on. The two
# staging banks and the channel between them set the height: the even bank
# starts on the first row edge above the channel where its pins meet the M4
# tracks, and the core ends on the first row edge above that bank.
initialize_floorplan -die_area [list 0 0 [expr {$core_width + 2 * $margin}] 200] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] 190] -site $::env(PLACE_SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

lassign $::env(STAGING_MACROS) staging_master staging_pattern
lassign [master_size $staging_master] staging_width staging_height
set north_bank_y [tcl::mathfunc::min \
    [track_row $staging_master R0 [expr {$staging_height + $::env(STAGING_CHANNEL)}] up] \
    [track_row $staging_master MX [expr {$staging_height + $::env(STAGING_CHANNEL)}] up]]
set rows [expr {int(ceil(($north_bank_y + $staging_height) / $row_height - 1e-9))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site $::env(PLACE_SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: core %.3f x %.3f um (%d sites by %d rows), die %.3f x %.3f um" \
    $core_width $core_height $sites $rows $die_width $die_height]

# ----------------------------------------------------------------------------
# Payload staging
# ----------------------------------------------------------------------------

# Three columns, each one 256-bit slice of both banks, pins on the west edge
# facing a pin channel. The even bank is flush north and the odd bank flush
# south.
set staging [find_macros $staging_master $staging_pattern]
set banks [name_index $staging 2]
set slices [name_index $staging 3]
lassign [region STAGING_REGION] staging_x0 staging_x1
set staging_pitch [expr {($staging_x1 - $staging_x0) / 3.0}]

foreach name $staging bank $banks slice $slices {
    set x [floor_sites [expr {$staging_x0 + ($slice + 1) * $staging_pitch - $staging_width}]]
    if {$bank == 0} {
        place_facing $name $x [expr {$core_height - $staging_height}] west down
    } else {
        place_facing $name $x 0 west up
    }
    set column_left($slice) $x
}

# The channel between the banks carries the W data east, so cells stay out
# and its rows go, with the macro halo to either side.
set macro_halo $::env(MACRO_HALO)
foreach slice [array names column_left] {
    set x [expr {$core_x + $column_left($slice)}]
    set y0 [expr {$core_y + $staging_height}]
    set y1 [expr {$core_y + $north_bank_y}]
    odb::dbBlockage_create $block [um $x] [um $y0] [um [expr {$x + $staging_width}]] [um $y1]
    remove_rows [expr {$x - $macro_halo}] $y0 [expr {$x + $staging_width + $macro_halo}] $y1
}

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

# Centred at a third of the die width and at mid-height, pins facing west.
# The origin is rounded to the common grid of the M4 and M7 tracks, where
# the sensor's signal and supply pins meet them, and the placement halo
# takes up the part sites around it.
set sensor [$block findInst $::env(SENSOR_INSTANCE)]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne $::env(SENSOR_MASTER)} {
    error "floorplan: no $::env(SENSOR_MASTER) instance named $::env(SENSOR_INSTANCE)"
}
lassign [master_size $::env(SENSOR_MASTER)] sensor_width sensor_height
set m4_pitch [um [lindex [tracks M4] 1]]
set m7_pitch [um [lindex [tracks M7] 1]]
for {set a $m4_pitch; set b $m7_pitch} {$b != 0} {} {
    set b [expr {$a % [set a $b]}]
}
set sensor_grid [microns [expr {$m4_pitch * $m7_pitch / $a}]]
set sensor_x [expr {round(($die_width / 3.0 - $sensor_width / 2.0) / $sensor_grid) * $sensor_grid}]
set sensor_y [expr {round(($die_height / 2.0 - $sensor_height / 2.0) / $sensor_grid) * $sensor_grid}]
place_macro -macro_name $::env(SENSOR_INSTANCE) -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

set halo [um $::env(SENSOR_HALO)]
set box [$sensor getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
odb::dbBox_create $sensor $halo $halo $halo $halo

# ----------------------------------------------------------------------------
# Traffic control
# ----------------------------------------------------------------------------

# Count, message-state, context and list macros stand in columns stacked
# from the south edge, west to east in the order of TRAFFIC_MACROS, pins
# facing the logic to their west. A column ends where the next macro would
# come within the edge clearance of the north edge.
lassign [region TRAFFIC_REGION] traffic_x0 traffic_x1
set columns {}
set column {}
set column_height 0
foreach {master pattern} $::env(TRAFFIC_MACROS) {
    lassign [master_size $master] width height
    foreach name [find_macros $master $pattern] {
        if {$column_height > 0 && $column_height + $height + $row_height > $core_height - $::env(MACRO_EDGE_MIN)} {
            lappend columns $column
            set column {}
            set column_height 0
        }
        lappend column [list $name $width]
        set column_height [expr {$column_height + $height + $row_height}]
    }
}
lappend columns $column

set column_pitch [expr {($traffic_x1 - $traffic_x0) / [llength $columns]}]
set index 0
foreach column $columns {
    set column_width [tcl::mathfunc::max {*}[lmap macro $column { lindex $macro 1 }]]
    set x [floor_sites [expr {$traffic_x0 + ($index + 1) * $column_pitch - $column_width}]]
    set y 0
    foreach macro $column {
        set name [lindex $macro 0]
        set bottom [place_facing $name $x $y west up]
        set y [expr {$bottom + [microns [[[$block findInst $name] getMaster] getHeight]]}]
    }
    incr index
}

# The count register files' M4 pins end 0.024 um short of the macro's own
# M4 supply bars. A via dropped on a pin from the M5 track over it breaks
# the spacing to the bar or shorts to it, so M5 is kept off a thin strip at
# the pin edge and the pins are entered on M4 from the west.
set m5 [$tech findLayer M5]
lassign $::env(PIN_STRIP) strip_master strip_pattern strip_outside strip_inside
foreach name [find_macros $strip_master $strip_pattern] {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [um $strip_outside]}] [$box yMin] \
        [expr {[$box xMin] + [um $strip_inside]}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Pending-completion store
# ----------------------------------------------------------------------------

# One pair of macros for each 128-bit lane, both banks, flush south. The
# west one faces east so that both face the pin channel in the middle of
# the pair, where the bank multiplexer sits. Neighbouring pairs keep a gap
# for the spacing of the macros' wide M4 obstructions.
lassign $::env(STORE_MACROS) master pattern
lassign [master_size $master] store_width store_height
set store [find_macros $master $pattern]
set banks [name_index $store 2]
set lane_count [expr {[llength $store] / 2}]
set lanes [name_index $store $lane_count]
lassign [region STORE_REGION] store_x0 store_x1
set store_x0 [expr {ceil($store_x0 / $site_width - 1e-9) * $site_width}]
set pair_pitch [floor_sites [expr {($store_x1 - $store_x0) / $lane_count}]]

foreach name $store bank $banks lane $lanes {
    set pair [expr {$::env(STORE_LANE_ORDER) eq "decreasing" ? $lane_count - 1 - $lane : $lane}]
    set x [expr {$store_x0 + $pair * $pair_pitch}]
    if {$bank == 0} {
        place_facing $name $x 0 east up
    } else {
        place_facing $name [floor_sites [expr {$x + $pair_pitch - $store_width - $::env(STORE_GAP)}]] 0 west up
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) matches no group"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports by pattern, buses in increasing bit order
proc ports {args} {
    set found {}
    foreach pattern $args {
        set names {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
                lappend names [$bterm getName]
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# Spreads ports evenly over [x0, x1] of the north or south edge in core
# coordinates, taking the layers in turn, each pin on a track of its layer.
# Pins of one layer stay PIN_MIN_TRACKS apart; a span too short for that
# widens about its middle.
proc place_edge_pins {names edge x0 x1 {layers {M5}}} {
    set count [llength $names]
    set per_layer [expr {int(ceil($count / double([llength $layers])))}]
    set least 0
    foreach layer $layers {
        set need [expr {$per_layer * $::env(PIN_MIN_TRACKS) * [lindex [tracks $layer] 1]}]
        set least [expr {max($least, $need)}]
    }
    if {$x1 - $x0 < $least} {
        set middle [expr {($x0 + $x1) / 2.0}]
        puts [format "floorplan: %d %s pins need %.1f um, widened about %.1f um" $count $edge $least $middle]
        set x0 [expr {$middle - $least / 2}]
        set x1 [expr {$middle + $least / 2}]
    }
    set pitch [expr {($x1 - $x0) / $count}]
    set y [expr {$edge eq "north" ? $::die_height : 0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [tracks $layer] origin track_pitch
        set x [expr {$::core_x + $x0 + ($index + 0.5) * $pitch}]
        set x [expr {$origin + round(($x - $origin) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc place_west_pins {names y0 y1} {
    set pitch [expr {($y1 - $y0) / [llength $names]}]
    lassign [tracks $::env(PIN_LAYER_WEST)] origin track_pitch
    set index 0
    foreach name $names {
        set y [expr {$::core_y + $y1 - ($index + 0.5) * $pitch}]
        set y [expr {$origin + round(($y - $origin) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $::env(PIN_LAYER_WEST) -location [list 0 $y] -force_to_die_boundary
        incr index
    }
}

# North: the host write master over traffic control, split about the clock
# at mid-length.
set middle [expr {$core_width / 2.0}]
set host [ports m_axi_aw* m_axi_w* m_axi_b*]
set west_share [expr {int(round([llength $host] * ($middle - 1 - $traffic_x0) / ($traffic_x1 - $traffic_x0 - 2)))}]
place_edge_pins [lrange $host 0 [expr {$west_share - 1}]] north $traffic_x0 [expr {$middle - 1}]
place_edge_pins {clk} north [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins [lrange $host $west_share end] north [expr {$middle + 1}] $traffic_x1

# South: payload data under the staging columns in the columns' bit order,
# payload control at the east end of staging nearest the counters,
# completion control and credits under the count column, and the entry
# under the encoder on two layers.
set data [ports pay_data*]
set half [expr {[llength $data] / 2}]
set slice_ports [list [lrange $data 0 [expr {$half - 1}]] [lrange $data $half end] [ports pay_strb* pay_addr*]]
foreach slice [lsort -integer [array names column_left]] names $slice_ports {
    set x1 [expr {$column_left($slice) + $staging_width}]
    place_edge_pins $names south [expr {$x1 - $staging_pitch}] $x1
}
lassign [region SENSOR_REGION] sensor_x0 sensor_x1
place_edge_pins [ports pay_valid pay_ready pay_last pay_slot*] south [expr {$staging_x1 + 1}] [expr {$sensor_x0 + 3}]
place_edge_pins [ports cpl_valid cpl_ready cpl_arm cpl_queue* cpl_slot* crd_valid crd_ready crd_slot*] south \
    $traffic_x0 [expr {$traffic_x0 + 25 * $scale}]
place_edge_pins [ports cpl_entry*] south {*}[region ENCODER_REGION] {M5 M7}

# West: control slave, alarm, the other clocks and resets, and scan.
place_west_pins [ports s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* ot_alarm \
    ctl_clk ctl_rst_n sns_clk sns_rst_n scan_en test_mode scan_in* scan_out*] 2 [expr {$core_height - 2}]


# ----------------------------------------------------------------------------
# Core reset pin
# ----------------------------------------------------------------------------

# rst_n forces six ports low through a gate beside each, a path from pin to
# pin inside one clock budget. The ports it reaches through gates alone are
# found by query, and rst_n goes on the north edge where the farthest of them
# is nearest, on a layer that the north pins leave free.
proc forced_ports {net} {
    set ports {}
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm getIoType] ne "INPUT" || [$master isSequential] || [$master isBlock]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                    lappend next [$output getNet]
                    foreach bterm [[$output getNet] getBTerms] {
                        lappend ports [$bterm getName]
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return [lsort -unique $ports]
}

proc pin_centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

lassign $::env(RESET_PIN) reset_port reset_layer
set forced [forced_ports [[$block findBTerm $reset_port] getNet]]
if {![llength $forced]} {
    error "floorplan: $reset_port forces no port"
}
lassign [tracks $reset_layer] origin track_pitch
set best {}
for {set x [expr {$core_x + 1}]} {$x < $core_x + $core_width - 1} {set x [expr {$x + $track_pitch}]} {
    set longest 0
    foreach port $forced {
        lassign [pin_centre $port] port_x port_y
        set longest [expr {max($longest, abs($port_x - $x) + abs($port_y - $die_height))}]
    }
    if {![llength $best] || $longest < [lindex $best 0] - 1e-6} {
        set best [list $longest $x]
    }
}
lassign $best longest reset_x
set reset_x [expr {$origin + round(($reset_x - $origin) / $track_pitch) * $track_pitch}]
place_pin -pin_name $reset_port -layer $reset_layer -location [list $reset_x $die_height] -force_to_die_boundary
puts [format "floorplan: %s at x = %.3f um on %s, %.1f um from the farthest of %s" \
    $reset_port $reset_x $reset_layer $longest $forced]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place on the edges"
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage 2_floorplan
