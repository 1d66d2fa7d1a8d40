# Global placement

read_db $::env(INPUT_DB)
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set out $::env(STAGE_DIR)

# Rough placement
# This pass only places the flops for the chain order, so it stops early.
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(SCAN_PLACE_OVERFLOW)

# Scan chains
source flow/stitch.tcl

# Placement
set timing_driven [expr {$::env(GLOBAL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -skip_initial_place {*}$timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $out/worst_slack.rpt
report_tns -max > $out/tns.rpt
report_design_area > $out/area.rpt

write_db $out/global.odb
