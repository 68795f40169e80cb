set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(OEI_TILE_LEF)
read_def $::env(IMAGE_DEF)

# the ECO's cells highlighted over the released layout: every cell that the released top lacks.
# selection needs the GUI, which runs offscreen
set file [open $::env(IMAGE_RELEASED)]
set released {}
foreach name [split [read $file] "\n"] {
  dict set released $name 1
}
close $file
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $released [$inst getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  gui::select Inst [$inst getName] "" "" 0 0
  incr added
}
puts "image: $added cells of the ECO highlighted"
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false}]

# the west end, a square of the die's height, where the new cells lie
set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
save_image {*}$options -area [list 0 0 [expr {1.5 * $height}] $height] -width 2400 $::env(IMAGE_PNG)
