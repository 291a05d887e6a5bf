# SCAN ORDER BY CLOCK ARRIVAL
# Stitched by location alone, a chain hops between registers on different gated branches of the tree, and every hop
# whose capturing register is clocked later than its launching one needs hold buffers. Within each window of a chain
# the registers are grouped by leaf clock net and the groups run from the latest arrival to the earliest, so that such
# hops are left only at window edges. The last register of each domain stays in place, since the lockup latch, the
# scan output and the rule on first synchronizer stages hang on it.
set block [ord::get_db_block]

set source [open $layout_dir/scan_chains.tsv]
gets $source header
set rows {}
while {[gets $source line] >= 0} {
    lappend rows [split $line "\t"]
}
close $source

proc leaf_net {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

# Segments: runs of registers in one chain and one domain, ended by a lockup latch or the scan output.
set segments {}
set segment {}
foreach row $rows {
    lassign $row chain position name cell clock
    if {$cell eq "port" || [string match DLL* $cell]} {
        if {[llength $segment]} { lappend segments $segment }
        set segment {}
        continue
    }
    lappend segment [list $chain $name $clock]
}

set hops_before 0
set hops_after 0
set reordered {}
foreach segment $segments {
    set fixed [lindex $segment end]
    set movable [lrange $segment 0 end-1]
    set order {}
    for {set start 0} {$start < [llength $movable]} {incr start $scan_window} {
        set window [lrange $movable $start [expr {$start + $scan_window - 1}]]
        set groups {}
        foreach element $window {
            set inst [$block findInst [lindex $element 1]]
            dict lappend groups [leaf_net $inst] $element
            dict lappend arrivals [leaf_net $inst] [clock_arrival $inst]
        }
        set keyed {}
        dict for {net members} $groups {
            set times [dict get $arrivals $net]
            lappend keyed [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $members]
        }
        foreach group [lsort -real -decreasing -index 0 $keyed] {
            lappend order {*}[lindex $group 1]
        }
        set arrivals {}
    }
    lappend order $fixed
    foreach old $segment new $order {
        set old_inst [$block findInst [lindex $old 1]]
        set new_inst [$block findInst [lindex $new 1]]
        if {[info exists previous_old] && [leaf_net $previous_old] ne [leaf_net $old_inst]} { incr hops_before }
        if {[info exists previous_new] && [leaf_net $previous_new] ne [leaf_net $new_inst]} { incr hops_after }
        set previous_old $old_inst
        set previous_new $new_inst
    }
    unset previous_old previous_new
    lappend reordered $order
}

# RESTITCH
# Each segment keeps the net that feeds its first register, from the scan input or a lockup latch.
foreach old_segment $segments new_segment $reordered {
    set first [$block findInst [lindex $old_segment 0 1]]
    set previous_net [[$first findITerm SI] getNet]
    foreach element $new_segment {
        set inst [$block findInst [lindex $element 1]]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }
}

# CHAIN TABLE
set index 0
set chain_file [open $layout_dir/scan_chains_ordered.tsv w]
puts $chain_file $header
set current_chain ""
set segment_index 0
set queue {}
foreach row $rows {
    lassign $row chain position name cell clock inversions
    if {$chain ne $current_chain} {
        set current_chain $chain
        set count 0
    }
    if {$cell eq "port" || [string match DLL* $cell]} {
        puts $chain_file [join [list $chain $position $name $cell $clock $count] "\t"]
        continue
    }
    if {![llength $queue]} {
        set queue [lindex $reordered $segment_index]
        incr segment_index
    }
    set inst [$block findInst [lindex $queue 0 1]]
    set queue [lrange $queue 1 end]
    incr count
    puts $chain_file [join [list $chain $position [$inst getName] [[$inst getMaster] getName] $clock $count] "\t"]
}
close $chain_file
puts "SCAN ORDER $hops_before hops between leaf clock nets before, $hops_after after, windows of $scan_window"
