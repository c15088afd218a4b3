set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

gui::fit
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 800 $::env(PICTURE_PNG)
