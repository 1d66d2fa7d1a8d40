# Detailed routing

suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set out $::env(STAGE_DIR)

detailed_route \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $out/drc.rpt \
    -verbose 1

write_db $out/$::env(DESIGN).odb

# Reports
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
set report [open $out/violations.rpt w]
puts $report "router violations: $violations"
close $report
report_wire_length -summary -file $out/wire_length.rpt
# Violations left only warn, since sign-off's routing check reports them and
# the flow goes on to the GDS.
if {$violations > 0} {
    puts "WARNING detail: $violations violations left, see $out/drc.rpt"
}
