set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram_256x128} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# The M1 and M2 rails are left out, as they would cover the cells.
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE)
