# Hand-off views

# One corner is loaded a session, since with both loaded the fast view would
# take the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $corner
suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
source flow/setup.tcl
set ::clock_tree_built 1

# The SDC's driving cells are left out, since the model would count the clock
# port's driving cell into every arc.
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

set out $::env(STAGE_DIR)

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}

write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
