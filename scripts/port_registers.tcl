# Every check that one edge of an input port reaches, in the final netlist and SPEF under the hand-off SDC at one
# corner: the data arrival counted from the port's input delay, the capture clock's latency, the library check,
# the transition at the checked pin (late for setup, early for hold) and the port figure that each gives (setup:
# data + check - latency; hold: latency + check - data), worst first. It lists what the port figures of
# scripts/port_timing.tcl take the worst of.
#
# Inputs: PORT_NAME, PORT_EDGE (rise or fall), PORT_SIDE (max or min), TIMING_SDC, TIMING_NETLIST, TIMING_SPEF,
# VIEW_CORNER; the table goes to stdout.
source flow/setup.tcl

read_physical_libraries
read_verilog $::env(TIMING_NETLIST)
link_design $design
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} { sta::time_sta_ui $seconds }
set port [get_ports $::env(PORT_NAME)]
if {$port eq ""} { error "no port $::env(PORT_NAME)" }
set edge $::env(PORT_EDGE)
set side $::env(PORT_SIDE)
set rows {}
foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained] || ![$end is_check]} continue
    set points [get_property $end points]
    set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
    set latency [ps [$end target_clk_delay]]
    set check [ps [$end margin]]
    set figure [expr {$side eq "max" ? $data + $check - $latency : $latency + $check - $data}]
    set pin [get_property $end endpoint]
    lappend rows [list $figure [get_full_name $pin] $data $latency $check [get_property $pin slew_$side]]
}
if {![llength $rows]} { error "no check reached from $::env(PORT_NAME) $edge" }
puts [format "port registers: %s %s %s at %s, %d checks" $::env(PORT_NAME) $edge \
    [expr {$side eq "max" ? "setup" : "hold"}] $::env(VIEW_CORNER) [llength $rows]]
puts [format "%-44s %9s %9s %8s %8s %9s" pin data clock check slew figure]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row figure name data latency check slew
    puts [format "%-44s %9.2f %9.2f %8.2f %8.2f %9.2f" $name $data $latency $check $slew $figure]
}
