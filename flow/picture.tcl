source [file join [file dirname [info script]] libraries.tcl]

read_physical_views {*}$::env(MACRO_LEFS)
read_def $::env(DEF)

# Cells and macros only: the supply rails and straps would cover them. At this width a cell is under a pixel,
# which the viewer leaves out unless its detailed view is on.
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $::env(IMAGE)
