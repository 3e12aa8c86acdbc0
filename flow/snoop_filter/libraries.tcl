source [file join [file dirname [info script]] .. libraries.tcl]

set_thread_count $::env(THREADS)

# TIMING VIEWS
# The slow corner alone up to placement, both corners from the clock tree on. Each corner has its own view of the
# bank, written from the bank's layout in a session of that corner.
set corners [flow_corners]
set corner [lindex $corners 0]
set liberty {}
foreach name $corners { dict set liberty $name [concat [cell_liberty $name] $::env(BANK_VIEWS)/sf_bank_$name.lib] }
set typical_liberty {}
foreach file [concat {*}[dict values $liberty]] { read_liberty $file }

# BANK BUDGETS
# In the repair stages each scene times the banks by their port budgets instead (BANK_BUDGETS): a max and a min
# view of the mode and corner, whose port arcs take exactly the bank's share of each budget, so that the top
# closes its own share of every crossing.
set scene_liberty {}
if {[info exists ::env(BANK_BUDGETS)]} {
    foreach name $corners {
        dict set liberty $name [cell_liberty $name]
        foreach mode {func shift} {
            set views [lmap side {min max} { string cat $::env(BANK_BUDGETS)/sf_bank_${name}_${mode}_$side.lib }]
            foreach file $views { read_liberty $file }
            dict set scene_liberty ${mode}_$name $views
        }
    }
}
