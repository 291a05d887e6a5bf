set figure_dir [lindex $argv 0]
set cases [lrange $argv 1 end]
set ocv 0.05                            ;# derate of the chip's own clock path to the block's clock pin
set tolerance 2.0                       ;# ps, or tolerance_share of the figure where that is larger
set tolerance_share 0.01
set groups {corr_ corr_* dsp_ dsp_* pose_ pose_* ring_in_ ring_in_* ring_out_ ring_out_* scan_ scan_* resets *rst_n}

proc fail {message} {
    puts "check models: FAIL ($message)"
    exit 1
}

proc read_figures {path} {
    if {![file exists $path]} { fail "no figures at $path" }
    set source [open $path]
    set rows [split [string trim [read $source]] "\n"]
    close $source
    if {![llength $rows]} { fail "$path is empty" }
    return $rows
}

proc group_of {port} {
    global groups
    foreach {name pattern} $groups {
        if {[string match $pattern $port]} { return $name }
    }
    return other
}

if {![llength $cases]} { fail "no mode and corner given" }
set outside {}
set insertion_faults {}
set compared 0

foreach case $cases {
    lassign [split $case _] mode corner

    # LAYOUT AND MODEL FIGURES
    set layout {}
    set registers {}
    foreach row [read_figures $figure_dir/flat_$case.tsv] {
        set fields [split $row "\t"]
        switch [lindex $fields 0]/[llength $fields] {
            port/8 { dict set layout [lrange $fields 1 4] [lrange $fields 5 6] }
            register/5 { dict lappend registers [lindex $fields 1] [lrange $fields 3 4] }
            slack/3 {}
            default { fail "unread line in flat_$case.tsv: $row" }
        }
    }
    set model {}
    set insertion {}
    foreach row [read_figures $figure_dir/model_$case.tsv] {
        set fields [split $row "\t"]
        switch [lindex $fields 0]/[llength $fields] {
            port/8 { dict set model [lrange $fields 1 4] [lrange $fields 5 6] }
            insertion/4 { dict set insertion [lindex $fields 1] [lrange $fields 2 3] }
            default { fail "unread line in model_$case.tsv: $row" }
        }
    }
    if {![dict size $layout] || ![dict size $model]} { fail "$case holds no port figures" }

    # PORT FIGURES
    # Every setup, hold and clock-to-output figure of the layout needs the same one in the model, and the reverse.
    set worst {}
    dict for {key figure} $layout {
        lassign $key port kind clock edge
        if {![dict exists $model $key]} {
            lappend outside "$case $port $kind $clock $edge: the model has no arc"
            continue
        }
        set expected [lindex $figure 0]
        set found [lindex [dict get $model $key] 0]
        set difference [expr {$found - $expected}]
        set allowed [expr {max($tolerance, $tolerance_share * abs($expected))}]
        if {abs($difference) > $allowed} {
            lappend outside [format "%s %s %s %s %s: layout %.1f ps, model %.1f ps" $case $port $kind $clock $edge \
                $expected $found]
        }
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $port $edge]
        }
        incr compared
    }
    dict for {key figure} $model {
        if {![dict exists $layout $key]} { lappend outside "$case [join $key { }]: the layout has no such path" }
    }
    set summary [lmap kind {setup hold output_max output_min} {
        if {![dict exists $worst $kind]} continue
        lassign [dict get $worst $kind] difference port edge
        format "%s %+.1f ps (%s %s)" $kind $difference $port $edge
    }]
    puts "models $mode $corner: [dict size $layout] port figures, largest model minus layout: [join $summary {, }]"

    # INSERTION DELAY
    # The model's insertion delay, early and late, against the mean clock arrival at the registers on the ports'
    # worst paths.
    dict for {clock arrivals} $registers {
        if {![dict exists $insertion $clock]} { fail "the model of $case gives $clock no insertion delay" }
        set early [expr {[tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 0 }]] / [llength $arrivals]}]
        set late [expr {[tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 1 }]] / [llength $arrivals]}]
        lassign [dict get $insertion $clock] model_early model_late
        set off [expr {max(abs($model_early - $early), abs($model_late - $late))}]
        puts [format "insertion %s %s %s: model %.1f / %.1f ps, port registers %.1f / %.1f ps (%d), %.1f ps apart" \
            $mode $corner $clock $model_early $model_late $early $late [llength $arrivals] $off]
        if {$off > $tolerance} { lappend insertion_faults [format "%s at %s %s %.1f ps" $clock $mode $corner $off] }
    }

    # HOLD MARGIN WITH THE CHIP'S VARIATION
    # The chip's clock reaches the block's pin with the model's insertion delay, derated by the chip's own
    # variation, which the block's hold slack at the ports must cover.
    set margins {}
    dict for {key figure} $model {
        lassign $key port kind clock edge
        if {$kind ni {hold output_min}} continue
        if {![dict exists $insertion $clock]} { fail "the model of $case gives $clock no insertion delay" }
        lassign [dict get $insertion $clock] model_early model_late
        set penalty [expr {$ocv * ($model_early + $model_late) / 2}]
        set margin [expr {[lindex $figure 1] - $penalty}]
        set group [group_of $port]
        if {![dict exists $margins $group] || $margin < [lindex [dict get $margins $group] 0]} {
            dict set margins $group [list $margin $port $kind $clock $penalty]
        }
    }
    foreach {group pattern} $groups {
        if {![dict exists $margins $group]} {
            puts [format "hold margin %s %s %-9s no hold check in this mode" $mode $corner $group]
            continue
        }
        lassign [dict get $margins $group] margin port kind clock penalty
        puts [format "hold margin %s %s %-9s %6.1f ps at %s (%s, %.1f ps of chip variation on %s)" $mode $corner \
            $group $margin $port $kind $penalty $clock]
    }
}

foreach line $outside { puts "outside: $line" }
set limit [format "%.0f ps or %.0f%%" $tolerance [expr {100 * $tolerance_share}]]
set faults {}
if {[llength $outside]} {
    lappend faults "[llength $outside] of $compared port figures outside $limit, first [lindex $outside 0]"
}
if {[llength $insertion_faults]} {
    lappend faults "insertion delay off the port registers' mean: [join $insertion_faults {, }]"
}
if {[llength $faults]} { fail [join $faults "; "] }
puts "check models: pass ($compared port figures within $limit, insertion delays within\
    [format %.0f $tolerance] ps, [join $cases {, }])"
