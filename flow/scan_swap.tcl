# ============================================================================
# scan_swap.tcl
# Swaps plain flip-flops for scan flip-flops
# ============================================================================

set flop_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

# The two masters share these pins; the scan cell adds SE and SI.
set kept_pins {}
foreach mterm [$flop_master getMTerms] {
    if {[$scan_master findMTerm [$mterm getName]] eq "NULL"} {
        error "scan_swap: $::env(SCAN_CELL) has no pin [$mterm getName]"
    }
    lappend kept_pins [$mterm getName]
}

# A swapped flip-flop keeps its name and nets; its scan input stays open
# until the chains are stitched. The reset synchronizers' cleared stages
# stay plain and off the chains.
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $flop_master} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr excluded
        continue
    }

    set connections {}
    foreach pin $kept_pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend connections $pin $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to $::env(SCAN_CELL), $excluded left plain"
