set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IN_DEF)

# Without a window the display controls are given to save_image itself. The M8 and M9
# mesh and the supply nets are left out, since they would hide the spine's cells.
save_image -resolution 0.25 \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
