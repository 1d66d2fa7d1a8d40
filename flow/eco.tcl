# ECO on the routed database

suppress_message STA 1111
suppress_message STA 1140

set step $::env(ECO_STEP)
read_db $::env(INPUT_DB)
# Corners by step
# The main and endpoint steps load SS and FF together, because an FF session
# alone let hold buffers cost up to 583 ps of setup at SS (run signoff-5). The
# lite clock's hold is repaired at FF alone, since with both corners loaded
# its latency at FF is read on SS delays and repair chased 130 ps hold misses
# that neither corner has (run eco-1).
set ::env(CORNERS) [dict get {main {ss ff} endpoint {ss ff} shift ff lite ff} $step]

# Clock gate views for shift mode
# The kit's ICG views condition the falling clock arc on ENA or SE, so with
# scan enable high OpenSTA passes no clock edge and every gated register is
# untimed in shift mode. The shift step reads copies of the sequential views
# without that condition, since sign-off found those registers up to 21.2 ps
# short of hold at FF (run signoff-14).
if {$step eq "shift"} {
    set views {}
    foreach lib $::env(LIBS_FF) {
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
            error "eco: no conditional clock gate arc found in $lib"
        }
        set copy $::env(STAGE_DIR)/[file tail $lib]
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        puts "eco: $arcs clock gate arcs made unconditional in [file tail $lib]"
        lappend views $copy
    }
    set ::env(LIBS_FF) $views
}

source flow/setup.tcl
set ::clock_tree_built 1
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# Estimated wire RC at a factor of the platform's
proc scale_wire_rc {factor} {
    set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
    set scaled {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
            set_wire_rc $kind -resistance [expr {$factor * $r}] -capacitance [expr {$factor * $c}]
            lappend scaled $kind
        }
    }
    close $stream
    if {[lsort $scaled] ne {-clock -signal}} {
        error "eco: the platform's wire RC lines were not found as expected: $scaled"
    }
}

# Hold paths under the margin
# Any later timing query frees the path ends, so we take all their pins first
# and read properties afterwards. Read in one loop, the property lookup
# crashed OpenROAD (run eco-5).
proc hold_paths {} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN_PS)]
    set paths {}
    foreach path_end $ends {
        set path [$path_end path]
        lappend paths [$path pin] [sta::time_sta_ui [$path_end slack]] [$path pins]
    }
    set pins {}
    foreach {pin hold path} $paths {
        set data {}
        # Ports are tested first, because the clock property of a port
        # crashes OpenROAD.
        foreach point $path {
            if {[$point is_top_level_port] || [get_property $point is_clock]} {
                break
            }
            if {[get_property $point direction] eq "input"} {
                lappend data $point
            }
        }
        lappend pins $pin $hold $data
    }
    return $pins
}

proc report_slack {file label} {
    set report [open $file a]
    puts $report [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $report
}

# Parasitics of the routed wires
# The placement estimate goes first so that unrouted nets, and every net the
# repair changes, are not read as ideal wires. Without it, 270 pins broke the
# slew limit after routing (run signoff-7).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
# The SDC is read after the parasitics, since it takes its port budgets'
# reference register from the clock arrivals (65 ps off the mean at SS when
# read before, run signoff-6). The parasitics are read again to time its loads.
read_sdc [expr {$step eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set_propagated_clock [all_clocks]
read_spef $out/routed.spef
file delete $out/slack.rpt
report_slack $out/slack.rpt before

# Hold in scan shift mode
# Sign-off found shift-mode hold short on 41 endpoints (-23.5 ps at FF, run
# signoff-9), which the functional sessions do not see. This step only writes
# those endpoints for the second endpoint session, and reads FF alone as
# sign-off does.
if {$step eq "shift"} {
    set report [open $out/hold_paths.txt w]
    set count 0
    foreach {pin hold data} [hold_paths] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inputs {}
        foreach input $data {
            lappend inputs [get_full_name $input]
        }
        puts $report [list [get_full_name $pin] $hold $inputs]
        incr count
    }
    close $report
    puts "eco: $count endpoints under the hold margin in shift mode"
    exit
}

# Net signatures for the nets to route again
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Incremental global routing gives changed nets new guides and keeps the rest.
global_route -start_incremental

# Port buffers
# A port whose net reaches logic other than a buffer gets a buffer beside its
# pin. Hold delay cells (HB*) count as buffers, because hold repair puts them
# at the ports and run signoff-4 buffered 464 such ports again.
if {$step eq "main"} {
    set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set name "port_buffer_$port_buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block "${name}_net"]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        incr port_buffers
    }
    puts "eco: $port_buffers port buffers"
}

# Repair
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
if {$step eq "main"} {
    # Tie cells
    # Each load gets a tie cell of its own beside it, since one TIELO drove
    # 30 loads across 270 um with an 826 ps slew (run eco-4).
    foreach {cell port} [concat $::env(TIE_LOW) $::env(TIE_HIGH)] {
        set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
        repair_tie_fanout $library/$cell/$port
    }
    # The tie repair leaves the estimator stale (EST-0104 in the next repair),
    # so we estimate every net again and read the routed wires over it.
    estimate_parasitics -placement
    read_spef $out/routed.spef
    # Slew repair on scaled wires
    # The slew repair's nets came out of routing at 2.2 times their Steiner
    # estimate at the 99th percentile (run signoff-9), so it plans on
    # ECO_WIRE_RC_SCALE times the platform's wire RC. Setup repair stays on the
    # platform's figures, since at twice them it ran setup from -138 to -456 ps
    # (run eco-5).
    scale_wire_rc $::env(ECO_WIRE_RC_SCALE)
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
    # Slew on routed wires
    # repair_design buffers by the Steiner estimate and left the loads of
    # net19856 at 422 ps of slew on the routed wire (run signoff-9). Each signal
    # net whose loads read over the margin, this session's slew limit, gets a
    # buffer at their centre. Clock nets are skipped, since such buffers delayed
    # the far leaves of gated trees and hold at SS fell to -60.7 ps
    # (run signoff-10).
    set_max_transition [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(SLEW_MARGIN_PCT)) / 100.0}] [current_design]
    report_check_types -max_slew -violators > $out/wire_slew.rpt
    set slow {}
    set report [open $out/wire_slew.rpt]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            # Ports stay as they are, since port buffers drive and load them.
            set load [get_pins -quiet $name]
            if {$load eq "" || [get_property $load direction] ne "input"} {
                continue
            }
            set net [get_nets -of_objects $load]
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                continue
            }
            dict lappend slow [get_full_name $net] $name
        }
    }
    close $report
    set micron [$block getDbUnitsPerMicron]
    set wire_buffers 0
    dict for {net names} $slow {
        set x 0.0
        set y 0.0
        foreach name $names {
            set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        }
        set count [llength $names]
        insert_buffer -buffer_cell $::env(SLEW_BUFFER) -load_pins [get_pins $names] \
            -buffer_name wire_slew_$wire_buffers -net_name wire_slew_${wire_buffers}_net \
            -location [list [expr {$x / $count}] [expr {$y / $count}]]
        puts [format "eco: net %s, %d loads over the margin, %s at (%.1f, %.1f) um" $net $count $::env(SLEW_BUFFER) \
            [expr {$x / $count}] [expr {$y / $count}]]
        incr wire_buffers
    }
    puts "eco: $wire_buffers wire slew buffers"
    scale_wire_rc 1.0
    estimate_parasitics -placement
    read_spef $out/routed.spef
    # The lite clock's paths are left out, because with both corners loaded
    # its latency at SS reads about 195 ps short and showed a setup miss of
    # -106 ps that SS alone reads as +90 ps (run eco-3).
    set_false_path -from [get_clocks lite_clk]
    set_false_path -to [get_clocks lite_clk]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal
}
if {$step eq "endpoint"} {
    set_false_path -from [get_clocks lite_clk]
    set_false_path -to [get_clocks lite_clk]
}
if {$step eq "lite"} {
    # Core-to-core hold is left to the endpoint sessions, because repaired
    # here at FF alone it cost setup at SS.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
}
if {$step eq "endpoint"} {
    # Hold cells at the endpoints
    # OpenROAD's hold repair put delay cells at the drivers of long nets (run
    # signoff-8) and stopped on endpoints with setup room (run eco-4), so we put
    # up to three delay cells on one input of each endpoint's hold path. Cell
    # delays are taken at FF on a light load and at SS on a heavy one, so that
    # neither is overstated.
    set delays {}
    foreach {cell ff ss} $::env(HOLD_CELL_DELAYS_PS) {
        lappend delays [list $cell $ff $ss]
    }
    set options {}
    foreach first $delays {
        lappend options [list [list [lindex $first 0]] [lindex $first 1] [lindex $first 2]]
        foreach second $delays {
            lappend options [list [list [lindex $first 0] [lindex $second 0]] \
                [expr {[lindex $first 1] + [lindex $second 1]}] [expr {[lindex $first 2] + [lindex $second 2]}]]
            foreach third $delays {
                lappend options [list [list [lindex $first 0] [lindex $second 0] [lindex $third 0]] \
                    [expr {[lindex $first 1] + [lindex $second 1] + [lindex $third 1]}] \
                    [expr {[lindex $first 2] + [lindex $second 2] + [lindex $third 2]}]]
            }
        }
    }
    set options [lsort -real -index 2 $options]

    # Slew at the first session's hold cells
    # Hold cells at path inputs read up to 369.6 ps of slew at SS once routed
    # (run signoff-11), so the second session repairs their nets on the scaled
    # wire estimate before it reads hold. Repaired after placing the cells, the
    # nets got faster and hold read -13.6 ps instead of -3.2 ps (run signoff-12).
    if {[info exists ::env(ECO_SHIFT_PATHS)]} {
        scale_wire_rc $::env(ECO_WIRE_RC_SCALE)
        repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
        scale_wire_rc 1.0
        estimate_parasitics -placement
        read_spef $out/routed.spef
    }

    set pins [hold_paths]
    # Shift-mode endpoints are planned after the functional ones, with their
    # functional setup room.
    if {[info exists ::env(ECO_SHIFT_PATHS)]} {
        set shift [open $::env(ECO_SHIFT_PATHS)]
        set count 0
        foreach line [split [read $shift] "\n"] {
            if {$line eq ""} {
                continue
            }
            lassign $line name hold inputs
            set data {}
            foreach input $inputs {
                lappend data [get_pins $input]
            }
            lappend pins [get_pins $name] $hold $data
            incr count
        }
        close $shift
        puts "eco: $count endpoints under the margin in shift mode"
    }
    # An input's room is its SS setup slack less the margin, and an input
    # untimed in setup has unbounded room. The cells go on the nearest input
    # whose room meets the need, or else where the most FF delay fits, since an
    # input further back may lie off the setup path (run signoff-9).
    set plan {}
    set taken {}
    set ports 0
    set behind 0
    foreach {pin hold data} $pins {
        if {[$pin is_top_level_port]} {
            incr ports
            continue
        }
        # An endpoint behind a cell planned for a worse one waits for the
        # next session's reading.
        set shared 0
        foreach input $data {
            if {[dict exists $taken [get_full_name $input]]} {
                set shared 1
            }
        }
        if {$shared} {
            incr behind
            continue
        }
        set need [expr {$::env(ECO_HOLD_MARGIN_PS) - $hold}]
        set choice ""
        set best 0.0
        foreach input $data {
            set name [get_full_name $input]
            set room [expr {[get_property $input slack_max] - $::env(ECO_SETUP_MARGIN_PS)}]
            set met 0
            foreach option $options {
                lassign $option cells ff ss
                if {$ss > $room} {
                    break
                }
                if {$ff >= $need} {
                    set choice [list $name $cells $room]
                    set met 1
                    break
                }
                if {$ff > $best} {
                    set choice [list $name $cells $room]
                    set best $ff
                }
            }
            if {$met} {
                break
            }
        }
        if {$choice ne ""} {
            lassign $choice name cells room
            dict set taken $name 1
            lappend plan $name $cells $need $room [get_full_name $pin]
        }
    }
    set endpoint_buffers 0
    set report [open $out/endpoints.rpt w]
    foreach {name cells need room endpoint} $plan {
        puts $report [format "%s need %.1f ps, at %s room %.1f ps: %s" $endpoint $need $name $room $cells]
        set load [get_pins $name]
        set box [[sta::sta_to_db_pin $load] getBBox]
        set micron [$block getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
        foreach cell $cells {
            set buffer "[file tail $out]_hold_$endpoint_buffers"
            insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $buffer -net_name ${buffer}_net \
                -location $location
            # The command appends a number to the name, so the new cell is found as the load's driver.
            set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
            set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
            incr endpoint_buffers
        }
    }
    close $report
    puts "eco: [expr {[llength $pins] / 3}] endpoints under the hold margin, [expr {[llength $plan] / 5}] given \
        $endpoint_buffers buffers, $behind behind another's cells, $ports at ports left alone"
}
if {$step eq "lite"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
report_slack $out/slack.rpt repaired

# Legalize only what changed
# Cells that kept their place and size are locked so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New cells keep a site free on each side, so that their neighbours keep
# their pin access.
set fresh {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] && [regexp {^[A-Za-z0-9_]+$} $name]} {
        lappend fresh $name
    }
}
if {[llength $fresh]} {
    set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires off the changed nets
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed at $step"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
global_connect
write_db $out/$::env(DESIGN).odb
