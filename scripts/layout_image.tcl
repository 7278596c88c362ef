set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Supply nets and the upper layers hide the cells, so the picture shows placement and pins
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden [list $control false]
}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend hidden [list Layers/$layer false]
}
set options {}
foreach entry $hidden { lappend options -display_option $entry }
save_image -resolution 0.12 {*}$options $::env(IMAGE)
