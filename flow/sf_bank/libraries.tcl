# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram_256x128} { read_lef $platform/lef/$macro.lef }

# TIMING VIEWS
# One corner (CORNER, the slow one by default) or several (CORNERS), which read_scenes then pairs with the
# modes. The macros have one typical view, which stands for every corner; the constraints derate it by 10%.
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
} else {
    set corners SS
}
set corner [lindex $corners 0]

set cell_date {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
set liberty {}
foreach name $corners {
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $cell_date { dict lappend liberty $name $lib_dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_$date.lib.gz }
        dict lappend liberty $name $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }
}
set macro_liberty [lmap macro {fakeram_256x64 fakeram_256x128} { string cat $lib_dir/$macro.lib }]
foreach file [concat {*}[dict values $liberty] $macro_liberty] { read_liberty $file }

# SCENES
# Each mode's constraints, given as a dict of mode and file, are timed at every corner read above. The first
# mode stays the mode of commands.
proc read_scenes {constraints} {
    global liberty macro_liberty
    dict for {mode file} $constraints { set_mode $mode }
    dict for {mode file} $constraints {
        dict for {name files} $liberty { define_scene ${mode}_$name -mode $mode -liberty [concat $files $macro_liberty] }
    }
    dict for {mode file} $constraints { read_checked_sdc $file $mode }
    set_mode [lindex [dict keys $constraints] 0]
}

# FREE PORTS
# A port that case analysis holds in every mode (scan_en) keeps all its loads in repairs, and its tree is not
# reported against the limits, though sign-off judges it. The script runs with the port free, and the
# levels, a dict of mode and value, are put back after it.
proc with_port_free {port levels script} {
    dict for {mode value} $levels {
        set_mode $mode
        unset_case_analysis [get_ports $port]
    }
    catch {uplevel 1 $script} result options
    dict for {mode value} $levels {
        set_mode $mode
        set_case_analysis $value [get_ports $port]
    }
    set_mode [lindex [dict keys $levels] 0]
    return -options $options $result
}
