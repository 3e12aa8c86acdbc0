source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(RESULTS)/placed.odb
read_checked_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the drop analysis: the extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BANK POWER
# The bank's timing views carry no power, so each bank is given BANK_POWER_MW.
foreach bank [get_cells -filter "ref_name == sf_bank" *] {
    set_pdnsim_inst_power -inst [get_full_name $bank] -power [expr {$::env(BANK_POWER_MW) * 1e-3}]
}

# DROP FROM THE FEED POINTS
# Slow corner, 0.63 V. The sources are the M9 feed points, the supply nets' block pins.
set supply 0.63
set block [ord::get_db_block]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set sources $::env(REPORTS)/ir_sources_$net_name.csv
    set file [open $sources w]
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2000.0}] [expr {([$box xMax] - [$box xMin]) / 1000.0}] $volts]
        }
    }
    close $file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(REPORTS)/ir_$net_name.csv
}
