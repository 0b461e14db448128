set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram_256x64.lef
read_def $::env(IN_DEF)

save_image -resolution 0.2 $::env(OUT_IMAGE)
