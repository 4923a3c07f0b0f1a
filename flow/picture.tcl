# txsched layout picture

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_def [env_required TXS_IN_DEF]

# Show cells and macros over the lower grid, without the supply mesh
set view {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Blockages/Routing} {
  lappend view -display_option [list $control false]
}

set image [env_required TXS_IMAGE]
file mkdir [file dirname $image]
save_image -width [env_or TXS_IMAGE_WIDTH 800] {*}$view $image
puts "Wrote $image"
