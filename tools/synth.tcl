set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT first, because the first library sets the units, then SLVT, then the SRAMs.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*] 0]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef

# CELLS
# DFFHQx4 and the other flops without a scan twin are barred, so that every register can be swapped for an SDFH
# cell in layout. The weakest sizes crowd the pins, and scan cells and latches are placed by the scan scripts.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICGx*DC_*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# RTL
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $::env(TOP) {*}$sources

# REGISTERS
set_reset_inputs {rst_n ring_rst_n}
# Registers keep their names, values and polarity, because the RTL check of sign-off pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# ECO FRAGMENT
# The module that SYNTH_KEEP names stays a module of its own, so that its cells and the logic that feeds its ports
# can be copied into a routed layout.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

read_sdc -read_dir /opt/signoff $::env(SDC)

# With a weight on power one gate serves a whole register and its clock tree follows behind it. The 4-bit minimum
# alone split each register over gates of 4 to 7 bits, 1,598 in all.
synthesize -goal power -stages $out_dir/stages
write_hints $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/$::env(TOP).v
