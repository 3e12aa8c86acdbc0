# Words on the command line (NAME=value) win over the environment.
foreach word $argv {
    if {[regexp {^([A-Z_]+)=(.*)$} $word -> name value]} { set ::env($name) $value }
}

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "synthesis: $name is not set"
}

set top     [setting TOP]
set sdc     [setting SDC]
set netlist [setting NETLIST]
set stages  [setting STAGES [file rootname $netlist].stages]
set reports [setting REPORTS [file dirname $netlist]]
set lib_dir [setting LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set macros  [setting MACRO_LIBS "$lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib"]

set_thread_count [setting THREADS 4]

# LIBRARIES
# Slow corner of the three thresholds. The first file sets the units (ps, fF), so the macros' views,
# which are in ns, come last.
set cell_date {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $cell_date {
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.$suffix
    }
}
foreach file $macros { read_liberty $file }

# CELL CHOICE
# Flops are DFFHQN only: the layout swaps each for its SDFH scan twin, and DFFHQx4 has none.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# SOURCES
# The package and the top are named, and every other module is found in the library folder by its file name.
# Hardened partitions named in BLACKBOXES stay instances, timed by their views in MACRO_LIBS.
set read_options [list -top $top]
foreach folder [setting RTL_LIBDIRS] { lappend read_options -library_dir $folder }
foreach module [setting BLACKBOXES {}] { lappend read_options -blackbox $module }
foreach name [setting DEFINES {}] { lappend read_options -define $name }
read_rtl {*}$read_options {*}[setting RTL_FILES]

# KEPT MODULES
# Modules named in KEEP_MODULES keep the ports of their text, so no constant or logic passes their borders, and
# each constant output gets a tie cell of its own. The netlist is still written as one module.
set kept_modules [setting KEEP_MODULES {}]
foreach module $kept_modules { set_keep_hierarchy -ports $module }
if {[llength $kept_modules]} { set_tie_cells -per_port }

# REGISTERS
# Registers keep their names and polarity so that the sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $stages
synthesize -effort high -stages $stages
write_hints $stages

# RESULTS
write_netlist -flat -paths $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
