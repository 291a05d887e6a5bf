set root [file normalize [file join [file dirname [info script]] ../..]]
set out_dir [lindex $argv 0]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

read_rtl -top fp_fma [list \
  $root/rtl/prefix_adder.sv \
  $root/rtl/fp_leading_zeros.sv \
  $root/rtl/fp_product_tree.sv \
  $root/rtl/fp_fma.sv]

set_reset_inputs rst
set_thread_count 4
read_sdc $root/tests/unit/fp_fma/fp_fma.sdc
synthesize -effort high
report_results

# STAGE PATHS
report_checks -to [get_pins -hierarchical stage1_*/D] -format end -path_count 1
report_checks -to [get_pins -hierarchical stage2_*/D] -format end -path_count 1
report_checks -to [get_pins -hierarchical stage3_*/D] -format end -path_count 1
report_checks -to [get_pins -hierarchical y*/D] -format end -path_count 1
report_checks -path_count 1

stat
write_netlist $out_dir/fp_fma.v
