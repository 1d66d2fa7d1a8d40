# Routing after the ECO sessions

suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
set ::env(CORNERS) ss
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# Every signal wire is removed and the design is routed in full from the
# guides, because routing only the changed nets over the kept wires went to
# 1,644,898 violations in the first iteration (run eco-2).
set unguided {}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco route: $cleared nets cleared, [llength $unguided] nets without guides"
if {[llength $unguided]} {
    error "eco route: nets without guides: [lrange $unguided 0 9]"
}

detailed_route \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $out/drc.rpt \
    -verbose 1
global_connect
write_db $out/$::env(DESIGN).odb

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
set report [open $out/violations.rpt w]
puts $report "router violations: $violations"
puts $report "nets cleared and routed again: $cleared"
close $report
report_wire_length -summary -file $out/wire_length.rpt
