# Repair and detailed placement

read_db $::env(INPUT_DB)
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# Port buffers and electrical repair
# buffer_ports and repair_design leave a net under case analysis alone, so
# scan_en is freed here to get its port buffer and a tree for slew and load.
# The port buffers are kept out of the setup repair's buffer removal.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

# Setup repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
# dont_touch comes off again, since global_connect skips such cells and later
# repairs keep every buffer.
unset_dont_touch [get_cells $port_buffers]

# Legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def

# Reports
report_worst_slack -max > $out/worst_slack.rpt
report_tns -max > $out/tns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} > $out/setup_paths.rpt
report_design_area > $out/area.rpt
report_cell_usage -verbose -file $out/cell_usage.rpt

# Share of SLVT among the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
set line [format "SLVT %d of %d standard cells, %.1f%% (at most %s%%)" $slvt $cells $share $::env(SLVT_SHARE_MAX)]
puts $line
set report [open $out/vt.rpt w]
puts $report $line
close $report
if {$share > $::env(SLVT_SHARE_MAX)} {
    error "place: SLVT share [format %.1f $share]% over $::env(SLVT_SHARE_MAX)%"
}

# Congestion estimate
# A few rounds against overflow are enough for an estimate.
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out/congestion.rpt -verbose
