# SPEED GRADES
# One RTL, outline, pin map and abstract serve two grades of the macro, and GRADE picks one. Every difference between
# them stands in this block. The constraints take the period and the budget of the ports that have no neighbour's
# budget, half a period, from CLK_PERIOD_PS and HALF_PERIOD_PS; the neighbours' budgets stay in picoseconds.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]
switch -- $grade {
    800 {
        set grade_name ransac               ;# sign-off configuration, build folder and committed views
        set clk_period 1250                 ;# ps, release 1.1
        set grade_views views
        # This netlist's tree comes out 4 to 7 ps earlier than release 1.1's. An SLVT entry buffer ahead of a
        # larger root buffer pays it back on the trunk, +4.6 to +5.7 ps at SS and FF on the placed tree.
        set clock_entry_buffer BUFx6f_ASAP7_75t_SL
        set clock_root_buffer BUFx16f_ASAP7_75t_L
    }
    900 {
        set grade_name ransac_900
        set clk_period 1111                 ;# ps, 900 MHz
        set grade_views views/ransac_900
        # This netlist's tree comes out up to 4 ps later than release 1.1's at SS and up to 5 ps earlier at FF with
        # the tree builder's own BUFx12 root. A BUFx24 root sharpens the trunk's edge, which gains 2.4 to 3.2 ps at
        # SS and loses under 0.6 ps at FF on the placed tree.
        set clock_entry_buffer {}
        set clock_root_buffer BUFx24_ASAP7_75t_L
    }
    default { error "unknown speed grade $grade: 800 or 900" }
}
# Half of 1,111 ps is 555.5 ps: the outside gets the rounded-up 556 ps, as the grade's limits give it.
set half_period [expr {($clk_period + 1) / 2}]
set ::env(CLK_PERIOD_PS) $clk_period
set ::env(HALF_PERIOD_PS) $half_period

# SETUP
set design ransac
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$grade_name"}]
set synth_dir $build_dir/synth
set layout_dir $build_dir/layout
set final_dir $build_dir/final
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_file constraints/ransac_func.sdc
set vt_flavors {L SL}                   ;# LVT main, SLVT on critical paths
set corners [expr {[info exists ::env(VIEW_CORNER)] ? [list $::env(VIEW_CORNER)] : {ss ff}}]

# FLOORPLAN
# The outline was fixed at RTL freeze, so a later netlist must fit it.
set core_width 204.012
set core_height 127.44
set utilization 0.47                    ;# most that cells after scan plus macros may fill at the floorplan
set aspect_ratio 1.6                    ;# width over height
set core_margin 2.16                    ;# eight rows and twenty M1 pitches
set row_height 0.270
set site_width 0.054
set track_step 0.048                    ;# M4 and M5 pitch, for macro pins and port pins
set macro_channel 6.0                   ;# between stacked banks, room for the port pins
set solver_channel 40.0                 ;# between the queue RAM and the store
set macro_halo 1.0
set pin_side_channel 3.0                ;# kept free of logic in global placement, for the hold buffers at the pins
set west_orientation MY                 ;# bank pins face east
set east_orientation R0                 ;# bank pins face west
set queue_orientation MY
set store_orientation R0
set min_row_segment 14.0                ;# shorter rows beside a macro get no tap
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_map constraints/pin_map.tsv     ;# pin map of record, from release 1.1's abstract

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}     ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 10.0 2.5}           ;# width pitch offset, the widest entry of the M7 width table
set mesh_width 1.6
set mesh_pitch 20.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# PLACEMENT
# Flops without a scan twin stay barred after synthesis, and the weakest sizes crowd the pins.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
set hold_cells {HB*xp67_ASAP7_75t_L}    ;# delay cells, freed for hold repair after global routing
set place_density 0.62
set max_fanout 24
set port_net_reach 15.0                 ;# um from an input pin to the cell that it drives

# SCAN
set scan_chain_count 8
set scan_band_height 5.4                ;# rows of the serpentine that orders the flops
set scan_window 48                      ;# flops regrouped by leaf clock net after the tree

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set cts_options {}                      ;# further options of the tree builder, from the tool's hooks
set hold_margin 3                       ;# ps beyond the hold check on internal paths, judged on the extraction
set port_hold_margin 10                 ;# ps at the ports, for the chip's own clock variation
set recovery_margin 20                  ;# ps of setup slack that power recovery leaves after the tree
set recovery_config {}                  ;# command that lets setup repair spend slack, from the tool's hooks
set hold_setup_margin 40                ;# ps of setup slack that hold repair leaves on the paths that it delays
set hold_options {}                     ;# further options of hold repair, from the tool's hooks

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set min_routing_layer M2
set max_routing_layer M7
set route_adjustment 0.25
set slew_margin 10                      ;# percent of the Liberty limit kept free after routing
set cap_margin 10

# TOOL HOOKS
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# OVERRIDES
# A file named by FLOW_OVERRIDES changes settings for one run, as the tests of the flow's own checks do.
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}
