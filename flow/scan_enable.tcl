# ============================================================================
# scan_enable.tcl
# Buffer tree of the scan enable by location
# ============================================================================

# The scan enable reaches every scan flip-flop and clock gate. Its loads are
# cut into columns across the strip; in each column they are taken south to
# north in groups, each group driven by a leaf buffer at its centre. A trunk
# buffer in each column drives that column's leaves and the trunk buffer of
# the next column to the east, starting at the west edge beside the port.

lassign $::env(SCAN_ENABLE_LEAF) leaf_name leaf_fanout
set trunk_name $::env(SCAN_ENABLE_TRUNK)
set column_width $::env(SCAN_ENABLE_COLUMN)
set leaf_master [[ord::get_db] findMaster $leaf_name]
set trunk_master [[ord::get_db] findMaster $trunk_name]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "scan_enable: scan_en drives no net"
}

# Buffers and inverter pairs that placement's repair put on the net give
# way to the tree. Loads behind an odd number of inverters stop the script.
proc gather_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set next [expr {[regexp {INV} $master] ? 1 - $parity : $parity}]
            lappend ::enable_repeaters $inst
            lappend loads {*}[gather_loads [[$inst findITerm Y] getNet] $next]
        } elseif {$parity} {
            error "scan_enable: [$inst getName] ($master) takes the inverted scan enable"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set enable_repeaters {}
set enable_loads [gather_loads $enable_net 0]
foreach inst $enable_repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}
foreach iterm $enable_loads {
    if {[$iterm getNet] ne $enable_net} {
        $iterm connect $enable_net
    }
}
set removed [llength $enable_repeaters]

proc centre {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    return [list [expr {int($x)}] [expr {int($y)}]]
}

proc new_buffer {master name x y input output} {
    set inst [odb::dbInst_create $::block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Loads by column
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set column_dbu [um $column_width]
set loads 0
foreach iterm [$enable_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set column [expr {max(0, ($x - [$core xMin]) / $column_dbu)}]
    lappend column_loads($column) [list $x $y $iterm]
    incr loads
}

# ----------------------------------------------------------------------------
# Leaves and trunk
# ----------------------------------------------------------------------------

set previous_net $enable_net
set leaves 0
set trunks 0
foreach column [lsort -integer [array names column_loads]] {
    set members [lsort -integer -index 1 $column_loads($column)]
    set groups [expr {int(ceil([llength $members] / double($leaf_fanout)))}]
    set size [expr {int(ceil([llength $members] / double($groups)))}]

    set trunk_net [odb::dbNet_create $block "scan_en_trunk_${column}_y"]
    set leaf_points {}
    for {set start 0} {$start < [llength $members]} {incr start $size} {
        set group [lrange $members $start [expr {$start + $size - 1}]]
        set leaf_net [odb::dbNet_create $block "scan_en_leaf_${column}_${leaves}_y"]
        foreach member $group {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lassign [centre $group] x y
        new_buffer $leaf_master "scan_en_leaf_${column}_$leaves" $x $y $trunk_net $leaf_net
        lappend leaf_points [list $x $y]
        incr leaves
    }

    lassign [centre $leaf_points] x y
    new_buffer $trunk_master "scan_en_trunk_$column" $x $y $previous_net $trunk_net
    set previous_net $trunk_net
    incr trunks
}

puts "scan_enable: $removed buffers removed, $loads loads, $leaves leaf buffers of $leaf_fanout loads at most, $trunks trunk buffers"
