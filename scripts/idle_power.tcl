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

# LIBRARIES
# Power is taken at the typical corner, as the sign-off power figure is.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_*.lib*] 0]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef

# LAYOUT AND PARASITICS
read_def $::env(POWER_DEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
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
puts "check idle: pass ($detail)"
