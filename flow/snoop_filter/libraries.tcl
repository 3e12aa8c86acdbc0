set_thread_count $::env(THREADS)

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# TIMING VIEWS
# The slow corner alone up to placement, both corners (CORNERS) from the clock tree on. Each corner has its own
# view of the bank, written from the bank's layout in a session of that corner.
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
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
    dict lappend liberty $name $::env(BANK_VIEWS)/sf_bank_$name.lib
}
foreach file [concat {*}[dict values $liberty]] { read_liberty $file }

# SCENES
# Each mode's constraints, a dict of mode and file, are timed at every corner read above. The first mode stays
# the mode of commands.
proc read_scenes {constraints} {
    global liberty
    dict for {mode file} $constraints { set_mode $mode }
    dict for {mode file} $constraints {
        dict for {name files} $liberty { define_scene ${mode}_$name -mode $mode -liberty $files }
    }
    dict for {mode file} $constraints { read_checked_sdc $file $mode }
    set_mode [lindex [dict keys $constraints] 0]
}

# PORT HELD BY CASE ANALYSIS
# scan_en is held in both modes, so repairs would leave its loads unbuffered and its net unreported, though the
# sign-off judges it. The script runs with the port free, and the levels are put back after it.
proc with_scan_enable_free {script} {
    set levels {func 0 shift 1}
    dict for {mode value} $levels {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    catch {uplevel 1 $script} result options
    dict for {mode value} $levels {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    set_mode func
    return -options $options $result
}
