# Picture of the layout for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

# The supply nets would hide the cells. The picture is drawn large, so the
# viewer draws every cell, and scaled down afterwards.
save_image -width 3000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
