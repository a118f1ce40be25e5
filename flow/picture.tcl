set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The floorplan view shows the supply grid. The placement view hides it with the
# taps, so that the cells show against the macros.
set options {}
if {$::env(PICTURE_VIEW) eq "cells"} {
  foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
