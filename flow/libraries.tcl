# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# PHYSICAL VIEWS
# The technology, the standard cells of all three thresholds, then the macros' abstracts given
proc read_physical_views {args} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach lef $args { read_lef $lef }
}

# CORNERS
# One corner (CORNER, the slow one by default) or several (CORNERS)
proc flow_corners {} {
    if {[info exists ::env(CORNERS)]} { return $::env(CORNERS) }
    if {[info exists ::env(CORNER)]} { return $::env(CORNER) }
    return SS
}

# The standard cells of all three thresholds at one corner
proc cell_liberty {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# SCENES
# Each mode's constraints, a dict of mode and file, are timed at every corner of the dict liberty (corner and
# files), with the views of typical_liberty, which stand for every corner. A scene named in the dict
# scene_liberty takes its own min and max views on top of the corner's. The script parasitics runs before the
# constraints are read, and the first mode stays the mode of commands.
proc read_scenes {constraints {parasitics ""}} {
    global liberty typical_liberty scene_liberty
    dict for {mode file} $constraints { set_mode $mode }
    dict for {mode file} $constraints {
        dict for {name files} $liberty {
            set scene ${mode}_$name
            if {[info exists scene_liberty] && [dict exists $scene_liberty $scene]} {
                lassign [dict get $scene_liberty $scene] low high
                define_scene $scene -mode $mode -liberty_min [concat $files $typical_liberty $low] \
                    -liberty_max [concat $files $typical_liberty $high]
            } else {
                define_scene $scene -mode $mode -liberty [concat $files $typical_liberty]
            }
        }
    }
    uplevel 1 $parasitics
    dict for {mode file} $constraints { read_checked_sdc $file $mode }
    set_mode [lindex [dict keys $constraints] 0]
}

# With the tree built, the constraints are read so that the port budgets count from the registers' mean clock
# arrival at each corner, and every clock is propagated.
proc read_scenes_after_tree {constraints {parasitics ""}} {
    set ::clock_tree_built 1
    uplevel 1 [list read_scenes $constraints $parasitics]
    foreach mode [lreverse [dict keys $constraints]] {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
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
