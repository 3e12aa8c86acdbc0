source [file join [file dirname [info script]] .. libraries.tcl]

# PHYSICAL VIEWS
set srams [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) : {fakeram_256x64 fakeram_256x128}}]
read_physical_views {*}[lmap macro $srams { string cat $platform/lef/$macro.lef }]

# TIMING VIEWS
# One corner or several, which read_scenes then pairs with the modes. The macros have one typical view, which
# stands for every corner; the constraints derate it by 10%.
set corners [flow_corners]
set corner [lindex $corners 0]
set liberty {}
foreach name $corners { dict set liberty $name [cell_liberty $name] }
set typical_liberty [lmap macro $srams { string cat $lib_dir/$macro.lib }]
foreach file [concat {*}[dict values $liberty] $typical_liberty] { read_liberty $file }
