set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# LIBERTY BY CORNER
# The macros have one view, which serves both corners and carries a 10% derate in the constraints
define_corners ss ff
set corner_libs {}
foreach corner {ss ff} tag {SS FF} {
  foreach vt {LVT SLVT} {
    dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  dict lappend corner_libs $corner $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
  foreach file [dict get $corner_libs $corner] {
    read_liberty -corner $corner $file
  }
}

set_thread_count $threads

# CELLS AND WIRES
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFF*_SL SDF*_SL ICG*_SL}
source $platform/setRC.tcl
