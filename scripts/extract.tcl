# The hand-off SPEF is extracted as sign-off extracts: from the final DEF, with the kit's extraction rules, the
# first process corner of those rules, and the platform's via resistances on the cut layers.
source flow/settings.tcl

set lef_dir $platform_dir/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
        fakeram7_128x64.lef fakeram_256x64.lef} {
    read_lef $lef_dir/$lef
}
read_def $::env(EXTRACT_DEF)

set rc [open $platform_dir/setRC.tcl]
set tech [ord::get_db_tech]
set vias 0
foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc
if {$vias == 0} { error "no via resistance found in $platform_dir/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
