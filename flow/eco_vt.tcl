# Threshold swap on the routed database

suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
set ::env(CORNERS) {ss tt ff}
source flow/setup.tcl
set ::clock_tree_built 1
source_platform $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(STAGE_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Parasitics and constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $out/routed.spef
# The lite clock's paths are left out, since with several corners loaded its
# latency mixes them (run eco-3) and they keep over 180 ps of setup slack.
set_false_path -from [get_clocks lite_clk]
set_false_path -to [get_clocks lite_clk]

# Cells that the hold guards cannot see
# The guard below reads the functional mode at SS, TT and FF, and the next
# stage reads the scan shift mode. Cells on a lite clock path keep their
# masters, since with several corners loaded the lite clock's latency mixes
# them and the guards cannot judge its hold.
set unseen {}
foreach cell [concat [all_registers -clock lite_clk] \
        [get_fanin -to [all_registers -clock lite_clk -data_pins] -flat -only_cells] \
        [get_fanout -from [all_registers -clock lite_clk -output_pins] -flat -only_cells]] {
    dict set unseen [get_full_name $cell] 1
}
puts "eco vt: [dict size $unseen] cells on lite clock paths keep their masters"

proc report_slack {file label} {
    set report [open $file a]
    puts $report [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $report
}

# Data-path cells of each path end
proc path_cells {path_ends} {
    set cells {}
    foreach path_end $path_ends {
        set pins [[$path_end path] pins]
        lappend cells [sta::time_sta_ui [$path_end slack]] [$path_end pin] $pins
    }
    set result {}
    foreach {slack endpoint pins} $cells {
        set names {}
        foreach pin $pins {
            if {[$pin is_top_level_port] || [get_property $pin is_clock]} {
                break
            }
            if {[get_property $pin direction] eq "output"} {
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
        lappend result [get_full_name $endpoint] $slack $names
    }
    return $result
}

# Hold endpoints under the margin
proc hold_ends {} {
    set ends {}
    foreach {endpoint slack names} [path_cells [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::hold_margin]] {
        dict set ends $endpoint [list $slack $names]
    }
    return $ends
}

file delete $out/slack.rpt
report_slack $out/slack.rpt before
set hold_before [hold_ends]

# Swaps
# ECO nets across the context store came out of routing at up to four times
# their estimate, turning +10.3 ps into -142.6 ps at SS (run signoff-14). We
# give each LVT cell on a path short of the setup margin its SLVT twin, which
# has the same footprint and pins, so no routing follows. Hold cells (HB*)
# keep their masters, since a faster hold cell undoes its hold repair.
proc swappable {name base} {
    return [expr {![regexp {^(ICG|HB)} $base] && ![dict exists $::unseen $name]}]
}
set swapped {}
set report [open $out/swaps.rpt w]
for {set pass 1} {$pass <= 20} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    if {![llength $ends]} {
        break
    }
    set count 0
    foreach {endpoint slack names} [path_cells $ends] {
        foreach name $names {
            set cell [get_cells $name]
            set master [get_name [get_lib_cells -of_objects $cell]]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || ![swappable $name $base]} {
                continue
            }
            set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {$twin eq ""} {
                continue
            }
            replace_cell $cell [get_name [lindex $twin 0]]
            dict set swapped $name $master
            puts $report [format "pass %d %s %s to %s (%s %.1f ps)" $pass $name $master [get_name [lindex $twin 0]] \
                $endpoint $slack]
            incr count
        }
    }
    puts "eco vt: pass $pass, [llength $ends] endpoints under the setup margin, $count cells swapped"
    if {!$count} {
        break
    }
}
report_slack $out/slack.rpt swapped

# Slew
# A data input over the slew margin gets its driver's SLVT twin for the
# stronger drive. Clock nets keep their drivers.
set_max_transition [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(SLEW_MARGIN_PCT)) / 100.0}] [current_design]
report_check_types -max_slew -violators > $out/slew.rpt
set stream [open $out/slew.rpt]
set slow_pins {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
        lappend slow_pins $name
    }
}
close $stream
set count 0
foreach name $slow_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || ![swappable $cell_name $base]} {
        continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} {
        continue
    }
    replace_cell $cell [get_name [lindex $twin 0]]
    dict set swapped $cell_name $master
    puts $report "slew $cell_name $master to [get_name [lindex $twin 0]] ($name)"
    incr count
}
puts "eco vt: [llength $slow_pins] pins over the slew margin, $count drivers swapped"

# Hold
# An endpoint that the swaps took under the hold margin, or further under it,
# gets the original masters back along its hold path.
set restored 0
dict for {endpoint entry} [hold_ends] {
    lassign $entry slack names
    if {[dict exists $hold_before $endpoint] && $slack >= [lindex [dict get $hold_before $endpoint] 0] - 0.5} {
        continue
    }
    foreach name $names {
        if {[dict exists $swapped $name]} {
            replace_cell [get_cells $name] [dict get $swapped $name]
            puts $report "restored $name [dict get $swapped $name] ($endpoint hold $slack ps)"
            dict unset swapped $name
            incr restored
        }
    }
}
close $report
puts "eco vt: [dict size $swapped] cells on SLVT, $restored restored for hold"
report_slack $out/slack.rpt restored
report_checks -path_delay max -format end -group_path_count 50 > $out/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $out/setup.rpt
report_checks -path_delay min -format end -group_path_count 20 > $out/hold.rpt
set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
report_check_types -max_slew -violators > $out/slew_limit.rpt

# Output
# Extraction drops the router's patches from the database it reads, so the
# swaps go onto a fresh copy of the routed database. Written from this
# session, the GDS lost 15 wires and broke V1.M2.EN.2 34,879 times
# (run signoff-16).
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(INPUT_DB)
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swapped {
    # The database keeps bus bits under escaped names such as next_index\[0\].
    set session_inst [sta::sta_to_db_inst [get_cells $name]]
    set inst [$routed_block findInst [$session_inst getName]]
    set current [[$session_inst getMaster] getName]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco vt: $name is not a $master in $::env(INPUT_DB)"
    }
    if {![$inst swapMaster [$routed findMaster $current]]} {
        error "eco vt: $name did not take $current"
    }
}
odb::write_db $routed $out/$::env(DESIGN).odb
set stream [open $out/swapped.txt w]
dict for {name master} $swapped {
    puts $stream [list $name $master]
}
close $stream
puts "eco vt: [dict size $swapped] swaps written to a fresh copy of the routed database"
