# Timing repair after clock tree synthesis

# Each session loads one corner, because with both loaded the lite clock's
# latency mixes them and repair chases hold misses that neither corner has.
set corner $::env(REPAIR_CORNER)
set ::env(CORNERS) $corner
suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set out $::env(STAGE_DIR)

report_worst_slack -max > $out/pre_repair.rpt
report_tns -max >> $out/pre_repair.rpt
report_worst_slack -min >> $out/pre_repair.rpt
report_tns -min >> $out/pre_repair.rpt

# Hold cells
# The platform bars every xp67 cell, hold cells included. We allow them again
# because one HB cell does the work of three or four buffers on a hold path.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Repair
# The setup pass keeps the buffers that an earlier corner put in for hold.
if {$corner eq "ss"} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/$::env(DESIGN).odb

# Reports
report_worst_slack -max > $out/worst_slack.rpt
report_tns -max >> $out/worst_slack.rpt
report_worst_slack -min >> $out/worst_slack.rpt
report_tns -min >> $out/worst_slack.rpt
report_checks -path_delay max -format end -group_path_count 10 > $out/setup.rpt
report_checks -path_delay min -format end -group_path_count 10 > $out/hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} > $out/hold_paths.rpt
report_design_area > $out/area.rpt
report_cell_usage -verbose -file $out/cell_usage.rpt
