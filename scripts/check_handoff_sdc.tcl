package require json

lassign $argv report figure_dir sdc_dir layout
set cases [lrange $argv 4 end]
set tolerance 1.0                       ;# ps
set design [file rootname [file tail $layout]]

proc fail {message} {
    puts "check handoff-sdc: FAIL ($message)"
    exit 1
}

proc checksum {path} {
    if {[catch {exec sha256sum $path} line]} { fail "no checksum of $path: $line" }
    lindex $line 0
}

if {![llength $cases]} { fail "no mode and corner given" }

# SIGN-OFF'S FIGURES
# The figures must be of this layout and these constraints, or they say nothing about the hand-off SDC.
if {![file exists $report]} { fail "no sign-off report at $report" }
set source [open $report]
set text [read $source]
close $source
if {[catch {json::json2dict $text} signoff]} { fail "$report does not parse: $signoff" }
if {![dict exists $signoff figures] || ![dict exists $signoff inputs]} { fail "$report holds no figures or inputs" }
set inputs [dict get $signoff inputs]
set layout_sum [checksum $layout]
# An ECO level's report also names its start layout under the same file name, so the layout's own path goes first.
if {[dict exists $inputs $layout]} {
    set layout_key $layout
} else {
    set layout_key [lsearch -inline -glob [dict keys $inputs] */[file tail $layout]]
}
if {$layout_key eq ""} { fail "$report names no [file tail $layout]" }
if {[dict get $inputs $layout_key] ne $layout_sum} { fail "sign-off timed another $layout_key than $layout" }
dict for {path sum} $inputs {
    if {[string match constraints/*.sdc $path] && [checksum $path] ne $sum} {
        fail "$path has changed since sign-off's run"
    }
}

# RESOLVED TEXT
# Each mode and corner has a hand-off SDC of its own.
foreach case $cases {
    set sdc $sdc_dir/${design}_$case.sdc
    if {![file exists $sdc]} { fail "no hand-off SDC at $sdc" }
    set source [open $sdc]
    set text [read $source]
    close $source
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(source|include|read_sdc)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            fail "$sdc still reads a file or calls a helper: [string trim $line]"
        }
    }
}

# WORST SLACK AGAINST SIGN-OFF
set compared {}
set faults {}
foreach case $cases {
    lassign [split $case _] mode corner
    set path $figure_dir/flat_$case.tsv
    if {![file exists $path]} { fail "no timing of the hand-off SDC at $path" }
    set source [open $path]
    set slack {}
    foreach row [split [read $source] "\n"] {
        set fields [split $row "\t"]
        if {[lindex $fields 0] eq "slack"} { dict set slack [lindex $fields 1] [lindex $fields 2] }
    }
    close $source
    foreach side {setup hold} {
        set key ${side}_slack_${mode}_[string toupper $corner]_ns
        if {![dict exists [dict get $signoff figures] $key]} { fail "$report has no $key" }
        if {![dict exists $slack $side]} { fail "$path has no $side slack" }
        set expected [expr {1000.0 * [dict get $signoff figures $key]}]
        set found [dict get $slack $side]
        puts [format "handoff-sdc %s %s %s: %.3f ps, sign-off %.3f ps" $mode $corner $side $found $expected]
        if {abs($found - $expected) > $tolerance} {
            lappend faults [format "%s %s %s %.3f ps against sign-off's %.3f ps" $mode $corner $side $found $expected]
        }
        lappend compared "$mode $corner $side"
    }
}
if {[llength $faults]} { fail "worst slack more than [format %.0f $tolerance] ps off: [join $faults {, }]" }
puts "check handoff-sdc: pass ([llength $compared] worst slacks within [format %.0f $tolerance] ps of sign-off's,\
    no file sourced)"
