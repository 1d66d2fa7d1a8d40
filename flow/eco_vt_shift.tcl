# Shift-mode hold guard of the threshold swap

suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
set out $::env(STAGE_DIR)
set swaps_file $::env(ECO_VT_SWAPS)

# Clock gate views for shift mode
# As in the ECO's shift step, the kit's ICG views condition the clock arc on
# ENA or SE, which leaves every gated register untimed with scan enable high,
# so each corner reads copies of its sequential views without that condition.
set ::env(CORNERS) {ss tt ff}
foreach corner $::env(CORNERS) {
    set key LIBS_[string toupper $corner]
    set views {}
    foreach lib $::env($key) {
        if {![string match *_SEQ_* [file tail $lib]]} {
            lappend views $lib
            continue
        }
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set arcs [regsub -all -line {^(\s*timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} \
            $text {\1} text]
        if {$arcs == 0} {
            error "eco vt shift: no conditional clock gate arc found in $lib"
        }
        set copy $out/$corner.[file tail $lib]
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        lappend views $copy
    }
    set ::env($key) $views
}

source flow/setup.tcl
set ::clock_tree_built 1
source_platform $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and constraints
# The swaps changed masters only, so the threshold stage's extraction of the
# same wires serves.
read_spef $::env(ECO_VT_SPEF)
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_VT_SPEF)

set swapped {}
set stream [open $swaps_file]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
        dict set swapped {*}$line
    }
}
close $stream

proc report_hold {file label} {
    set report [open $file a]
    puts $report [format "%s: shift hold %.1f ps, tns %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $report
}

# Restore
# Every swapped cell on a shift-mode hold path under the margin, launching
# register included, gets its LVT master back. Path pins run from the
# endpoint back to the launching clock pin.
file delete $out/hold.rpt
report_hold $out/hold.rpt swapped
set report [open $out/restored.rpt w]
set restored {}
for {set pass 1} {$pass <= 5} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN_PS)]
    set paths {}
    foreach path_end $ends {
        lappend paths [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]
    }
    set count 0
    foreach {endpoint slack pins} $paths {
        foreach pin $pins {
            if {[$pin is_top_level_port]} {
                break
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $swapped $name] && ![dict exists $restored $name]} {
                replace_cell [get_cells $name] [dict get $swapped $name]
                dict set restored $name [dict get $swapped $name]
                puts $report [format "pass %d restored %s %s (%s shift hold %.1f ps)" $pass $name \
                    [dict get $swapped $name] $endpoint $slack]
                incr count
            }
            if {[get_property $pin is_clock]} {
                break
            }
        }
    }
    puts "eco vt shift: pass $pass, [llength $ends] endpoints under the hold margin, $count cells restored"
    if {!$count} {
        break
    }
}
close $report
report_hold $out/hold.rpt restored
report_checks -path_delay min -format end -group_path_count 20 > $out/hold_paths.rpt

# Output
# As in the threshold stage, the masters go onto a fresh copy of its database.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(INPUT_DB)
set block [[$database getChip] getBlock]
dict for {name master} $restored {
    set session_inst [sta::sta_to_db_inst [get_cells $name]]
    set inst [$block findInst [$session_inst getName]]
    if {$inst eq "NULL"} {
        error "eco vt shift: $name is not in $::env(INPUT_DB)"
    }
    if {![$inst swapMaster [$database findMaster $master]]} {
        error "eco vt shift: $name did not take $master"
    }
}
odb::write_db $database $out/$::env(DESIGN).odb
puts "eco vt shift: [dict size $restored] of [dict size $swapped] swaps undone for shift-mode hold"
