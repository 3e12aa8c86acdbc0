# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram_256x128} { read_lef $platform/lef/$macro.lef }

# TIMING VIEWS
# The macros have one typical view, which stands for every corner; the constraints derate it by 10%.
set cell_date {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $cell_date { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} { read_liberty $lib_dir/$macro.lib }
