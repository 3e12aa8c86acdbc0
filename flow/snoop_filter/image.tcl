set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

# Cells and banks only: the supply mesh over the whole top would hide them.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
