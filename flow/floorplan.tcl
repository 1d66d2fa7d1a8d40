# Floorplan

# Views and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
set_flow_dont_use

set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set report [open $out/floorplan.rpt w]

# Synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die size is the one fixed at RTL freeze. The margin is a multiple of the
# row height and of the M4 pitch, so rows and macro pins share one grid.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $::env(DIE_SIZE) die_width die_height
set margin $::env(CORE_MARGIN)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set outline [format "cell area %.1f um2, macro area %.1f um2\ncore %.3f x %.3f um (%.3f:1), die %.3f x %.3f um\nutilization %.2f%% of the core (target %s%%)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    $die_width $die_height $utilization $::env(UTILIZATION)]
puts $outline
puts $report $outline

# Tracks
source_platform $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Taps
# Taps double as end caps, so every row segment beside a macro ends on a tap
# however short it is.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

close $report
write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def

# Macro hookup
# The grid is built here only to test that the macros reach it and that their
# pins have access. The checkpoint above holds no grid.
source flow/grid.tcl
source flow/macro_checks.tcl
check_macro_power $out/macro_power.rpt
check_macro_access $out/macro_access.rpt
