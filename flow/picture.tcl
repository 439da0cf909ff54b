read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $::env(DEF)

# cells, macros and pins only; the power grid would hide them
save_image -width 2600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} \
  $::env(IMAGE)
