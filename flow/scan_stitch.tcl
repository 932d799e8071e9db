# ============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location
# ============================================================================

set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
lassign $::env(SCAN_OUT_GATE) gate_name port_buffer_name
set gate_master [[ord::get_db] findMaster $gate_name]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_name]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc not_last {inst} {
    foreach pattern $::env(SCAN_NOT_LAST) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Flip-flops by domain and place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan_stitch: [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $port $x $y]
    dict lappend domain_x $port $x
}

# Domains west to east by their mean place
set domains [lmap domain [lsort -real -index 1 [lmap {port xs} $domain_x {
    list $port [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}]] { lindex $domain 0 }]
set ordered [lsort -integer -index 3 $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The flip-flops are cut by height into bands of equal count, one for each
# chain. In a band the domains follow one another west to east, and each
# domain's flip-flops run east along the upper half of the band and back
# west along the lower half, so that the chain starts and ends near its
# ports on the west edge. Where a chain passes to another domain, a lockup
# latch on the launching flip-flop's clock holds the bit for half a cycle.

# East along the upper half, back west along the lower half
proc serpentine {group} {
    set ys [lsort -integer [lmap flop $group { lindex $flop 3 }]]
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set upper [lmap flop $group { if {[lindex $flop 3] < $median} continue; set flop }]
    set lower [lmap flop $group { if {[lindex $flop 3] >= $median} continue; set flop }]
    return [concat [lsort -integer -index 2 $upper] [lsort -integer -decreasing -index 2 $lower]]
}

set scan_enable [port_net scan_en]
set chain_count $::env(SCAN_CHAINS)
set total [llength $ordered]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Each domain's part of the band in turn. A part must not end on a
    # synchronizer's first stage, whose output may feed nothing but the
    # second stage in functional mode: the lockup latch or the scan output
    # that follows would be a second load. The nearest other flip-flop of
    # the part takes the last place.
    set route {}
    foreach port $domains {
        set group [lmap flop $members { if {[lindex $flop 1] ne $port} continue; set flop }]
        if {![llength $group]} continue
        set group [serpentine $group]
        set last [expr {[llength $group] - 1}]
        if {[not_last [lindex $group $last 0]]} {
            for {set index [expr {$last - 1}]} {$index >= 0 && [not_last [lindex $group $index 0]]} {incr index -1} {}
            if {$index < 0} {
                error "scan_stitch: chain $chain has only synchronizer first stages in domain $port"
            }
            set moved [lindex $group $index]
            set group [lreplace $group $index $index]
            lappend group $moved
        }
        lappend route {*}$group
    }

    set previous_net [port_net "scan_in\[$chain\]"]
    set previous {}
    foreach flop $route {
        lassign $flop inst port x y
        if {[llength $previous] && [lindex $previous 1] ne $port} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous $flop
    }

    # The RTL ties scan_out low; the tie gives way to the chain's end, gated
    # by scan_en so that the port stays low in functional mode, where the
    # last flip-flop holds data that no reset clears.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        set driver [$tied getFirstOutput]
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            if {![string match TIE* [[$tie getMaster] getName]] || [llength [$tied getITerms]] > 1} {
                error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell alone"
            }
            odb::dbInst_destroy $tie
        }
        $bterm disconnect
        odb::dbNet_destroy $tied
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
    [$gate findITerm Y] connect $gate_net
    $gate setLocation {*}[[lindex $previous 0] getLocation]
    $gate setPlacementStatus PLACED

    # The port buffer is placed here, since the gate's output is constant in
    # functional mode, where port buffering passes it by.
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gate_net
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm Y] connect $out_net
    $bterm connect $out_net
    $buffer setLocation {*}[[lindex $previous 0] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch: chain %d, %d flip-flops from scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $route] $chain $chain]
}

puts "scan_stitch: $total flip-flops in $chain_count chains, $lockups lockup latches"
