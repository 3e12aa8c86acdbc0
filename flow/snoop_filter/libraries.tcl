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
