# Macro hookup checks

# Grid cuts on macro supply stripes
proc check_macro_power {report_path} {
    set block [ord::get_db_block]
    set report [open $report_path w]
    set failed 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set cuts {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                lappend cuts [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set inside {}
            foreach {x y} $cuts {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    lappend inside $x $y
                }
            }
            set stripes 0
            set reached 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} {
                    continue
                }
                foreach shape [$iterm getGeometries] {
                    lassign $shape layer rect
                    if {[$layer getName] ne "M4"} {
                        continue
                    }
                    incr stripes
                    foreach {x y} $inside {
                        if {[$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                            incr reached
                            break
                        }
                    }
                }
            }
            set line [format "%-30s %s %3d of %3d M4 stripes reached" [$inst getName] $net_name $reached $stripes]
            if {$stripes == 0 || $reached < $stripes} {
                set line "FAIL $line"
                set failed 1
            }
            puts $line
            puts $report $line
        }
    }
    close $report
    if {$failed} {
        error "macro supply stripes without a grid connection, see $report_path"
    }
}

# Macro pin access
# Standard cells are removed first, since they would take half an hour and are
# not in question here.
proc check_macro_access {report_path} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    with_output_to_variable log {
        pin_access
    }
    puts $log
    set report [open $report_path w]
    set fields {}
    foreach name {macroGenAp macroValidPlanarAp macroValidViaAp macroNoAp} {
        if {![regexp "#$name\\s*=\\s*(\\d+)" $log -> value]} {
            close $report
            error "macro access: pin_access printed no $name count"
        }
        dict set fields $name $value
        puts $report "$name $value"
    }
    set signal_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
    }
    puts $report "macro signal pins $signal_pins"
    close $report
    set valid [expr {[dict get $fields macroValidPlanarAp] + [dict get $fields macroValidViaAp]}]
    if {[dict get $fields macroNoAp] > 0 || $valid == 0} {
        error "macro access: [dict get $fields macroNoAp] macro pins without an access point, see $report_path"
    }
    puts "macro access: $valid access points, no macro pin without one"
}
