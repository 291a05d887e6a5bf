set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {}
}

# Follows a clock net back through gates and buffers to its port.
proc clock_root {net} {
    while 1 {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "inst"} { error "clock net [$net getName] has no driver" }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            error "clock net [$net getName] comes from $master"
        }
    }
}

# The data source of a pin behind buffers and inverters.
proc data_source {net} {
    while 1 {
        lassign [driver_of $net] kind source
        if {$kind ne "inst" || ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return [list $kind $source]
        }
        set net [[$source findITerm A] getNet]
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flop_clock {}
foreach flop $flops {
    dict set flop_clock [lindex $flop 0] [lindex $flop 1]
}

# A first synchronizer stage takes its data from another clock domain or from a reset port.
set first_stages {}
foreach flop $flops {
    lassign $flop inst clock
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in {rst_n ring_rst_n})
        || ($kind eq "inst" && [dict exists $flop_clock $source] && [dict get $flop_clock $source] ne $clock)} {
        dict set first_stages $inst 1
    }
}

# ORDER
# The ring domain comes first, then the compute domain, each along a serpentine of horizontal bands, so that every
# chain changes clock at most once and its links stay short.
set keyed {}
foreach flop $flops {
    lassign $flop inst clock x y
    set band [expr {int($y / $scan_band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$clock eq "ring_clk" ? 0 : 1}] $band $along $inst $clock]
}
set ordered [lsort -real -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

set total [llength $ordered]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
}

# A chain must not end on a first synchronizer stage, nor hand one on to a lockup latch, so such a flop trades
# places with the nearest ordinary flop of its domain before it.
set repaired {}
foreach chain $chains {
    set length [llength $chain]
    for {set position 0} {$position < $length} {incr position} {
        set element [lindex $chain $position]
        set last [expr {$position == $length - 1
            || [lindex $chain [expr {$position + 1}] 4] ne [lindex $element 4]}]
        if {!$last || ![dict exists $first_stages [lindex $element 3]]} continue
        for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $chain $other]
            if {[lindex $candidate 4] ne [lindex $element 4]} { set other -1; break }
            if {![dict exists $first_stages [lindex $candidate 3]]} break
        }
        if {$other < 0} { error "no flop to trade places with [[lindex $element 3] getName]" }
        lset chain $position $candidate
        lset chain $other $element
    }
    lappend repaired $chain
}
set chains $repaired

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $layout_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tcell\tclock\tinversions"
set lockups 0

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    set previous_clock ""
    set previous_inst ""
    set inversions 0
    set position 0
    foreach element [lindex $chains $chain] {
        lassign $element rank band along inst clock

        # Lockup latch, transparent while the launching clock is low
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            puts $chain_file "$chain\t$position\t[$latch getName]\tDLLx1_ASAP7_75t_L\t$previous_clock\t$inversions"
            set previous_net $latch_net
            incr position
            incr lockups
        }

        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous_net
        }
        incr inversions
        puts $chain_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock\t$inversions"
        set previous_clock $clock
        set previous_inst $inst
        incr position
    }

    # The RTL ties the scan output low, through a buffer from a tie cell, and that driver gives way to the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    lassign [driver_of $out_net] kind driver
    while {$kind eq "inst"} {
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} {
            error "scan_out\[$chain\] is driven by $master, not by a tied buffer"
        }
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 1} break
        lassign [driver_of $upstream] kind driver
        odb::dbNet_destroy $upstream
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    puts $chain_file "$chain\t$position\tscan_out\[$chain\]\tport\t-\t$inversions"
}
close $chain_file

# Tie cells that only fed the scan outputs go with them.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}
global_connect

puts [format "SCAN %d flops in %d chains of %d to %d, %d lockup latches, %d first synchronizer stages kept off chain ends" \
    $total $scan_chain_count $base [expr {$base + ($extra > 0)}] $lockups [dict size $first_stages]]
