source flow/config.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $flow_dir/views
set tag $::env(VIEW_CORNER)
set corner [string tolower $tag]

# LIBERTY OF ONE CORNER
# Every corner is written in a session of its own, because with several corners loaded each timing model takes
# the slow corner's clock-to-output
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $flow_dir/$::env(VIEW_LAYOUT).odb
set_thread_count $threads
source $platform/setRC.tcl

# CONSTRAINTS
# The ports' driving cells would be folded into the model's input arcs, and the derates were applied to the
# input arcs only, so the views are timed from a copy of the functional constraints without either
set ::clock_tree_built 1
read_sdc $views/func_models.sdc
set_propagated_clock [all_clocks]

# PARASITICS AND TIMING MODEL
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ixora_pru_$corner.spef
read_spef $views/ixora_pru_$corner.spef
# Inputs of a gate on one net are timed one by one, as in sign-off, by the step that the make rules name by
# VIEW_TIMING_HOOK
source $::env(VIEW_TIMING_HOOK)
write_timing_model -library_name ixora_pru_$corner $views/ixora_pru_$corner.lib
report_worst_slack -max -digits 1 > $views/timing_$corner.rpt
report_worst_slack -min -digits 1 >> $views/timing_$corner.rpt
