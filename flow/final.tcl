# Final database and timing

suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
source_platform $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(STAGE_DIR)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Outputs
# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $out/$::env(DESIGN).v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN).spef
read_spef $out/$::env(DESIGN).spef
# The SDC is read after the parasitics because it picks its port budgets'
# reference register from the arrivals, and the parasitics are read again to
# time its loads.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $out/$::env(DESIGN).spef

report_worst_slack -max > $out/worst_slack.rpt
report_tns -max >> $out/worst_slack.rpt
report_worst_slack -min >> $out/worst_slack.rpt
report_tns -min >> $out/worst_slack.rpt
report_checks -path_delay max -format end -group_path_count 10 > $out/setup.rpt
report_checks -path_delay min -format end -group_path_count 10 > $out/hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} > $out/setup_paths.rpt
report_clock_latency > $out/clock.rpt
report_clock_skew -setup >> $out/clock.rpt
report_clock_skew -hold >> $out/clock.rpt
report_design_area > $out/area.rpt
report_cell_usage -verbose -file $out/cell_usage.rpt
