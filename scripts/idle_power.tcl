source flow/settings.tcl

set idle_limit 0.15

proc fail {message} {
    puts "check idle: FAIL ($message)"
    exit 1
}

foreach name {POWER_DEF POWER_IDLE POWER_WORKLOAD POWER_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {POWER_DEF POWER_IDLE POWER_WORKLOAD} {
    if {![file exists $::env($name)]} { fail "no file at $::env($name)" }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# LAYOUT AND PARASITICS
# Power is taken at the typical corner, as the sign-off power figure is.
source scripts/power_setup.tcl
read_power_layout tt $::env(POWER_DEF)
if {$spef ne ""} {
    if {![file exists $spef]} { fail "no parasitics at $spef" }
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement, not the routed database"
}

# POWER
# The macros are left out, since the limit is on standard cells alone.
proc standard_cell_power {saif} {
    read_saif -scope $::env(POWER_SCOPE) $saif
    with_output_to_variable text { report_power -format json -digits 4 }
    foreach group {Total Macro Pad} {
        set pattern [format {"%s": \{[^\}]*"total": ([-+.0-9eE]+)} $group]
        if {![regexp $pattern $text -> value]} {
            fail "the power report for [file tail $saif] has no $group row"
        }
        set power($group) $value
    }
    return [expr {$power(Total) - $power(Macro) - $power(Pad)}]
}

set idle [standard_cell_power $::env(POWER_IDLE)]
set workload [standard_cell_power $::env(POWER_WORKLOAD)]
if {$workload <= 0.0} { fail "full-load power is $workload W" }
set ratio [expr {$idle / $workload}]

puts "idle power: $::env(POWER_DEF) with $parasitics"
puts [format "idle standard-cell power %.3f mW" [expr {1e3 * $idle}]]
puts [format "full-load standard-cell power %.3f mW" [expr {1e3 * $workload}]]
puts [format "FIGURE full_load_mw %.3f" [expr {1e3 * $workload}]]
set detail [format "idle %.1f%% of full load, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $idle_limit}]]
if {$spef eq ""} { append detail ", placed layout" }
if {$ratio > $idle_limit} { fail $detail }

# The grade's budget of full-load standard-cell power, where make gives it.
if {[info exists ::env(POWER_FULL_LOAD_MW)] && $::env(POWER_FULL_LOAD_MW) ne ""} {
    set budget $::env(POWER_FULL_LOAD_MW)
    append detail [format ", full load %.3f mW of %.2f mW" [expr {1e3 * $workload}] $budget]
    if {1e3 * $workload > $budget} { fail $detail }
}
puts "check idle: pass ($detail)"
