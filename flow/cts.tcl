# Clock tree synthesis

suppress_message STA 1111
suppress_message STA 1140

read_db $::env(INPUT_DB)
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)
source_platform $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Clock wires are estimated on the tree's own layer, since the platform's
# clock estimate is far above its resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# Macro clock pins off the clock net
# Left on the net, they would get a tree of their own that runs well ahead of
# the registers' tree, so we join them to the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# Clock tree
# The builder finds no paths to the registers of a generated clock, which
# would leave the lite gate's branch unbalanced. We delete lite_clk so that it
# sees them through the gate on core_clk, and the SDC brings it back later.
delete_generated_clock [get_clocks lite_clk]
# Dummy loads are turned off because the builder stops on them with CTS-0118
# (no master found).
clock_tree_synthesis \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable \
    -balance_levels \
    -obstruction_aware \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Leaf buffers and their branches
# A leaf's branch is the clock gate that feeds it through buffers alone, or
# the clock port for the free tree.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc branch_of {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return clk
        }
        set driver [driver_inst $net]
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set inst $driver
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        dict set leaves $inst [branch_of $inst]
    }
}

# Extra clock buffer driving the given pins
proc add_clock_buffer {name location input_net pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    return $inst
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Macro clock pins
# Each pin gets a buffer of its own two levels above the nearest free leaf,
# which clocks the SRAMs about a buffer ahead of the registers and covers most
# of their 50 ps input hold. A pin beyond the reach is fed from the lite gate's
# clock net by a buffer beside it, because a 100 um wire behind a 25 fF clock
# pin took 180 ps.
set far [expr {$::env(MACRO_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron]}]
set lite_feed [[[$block findInst $::env(LITE_GATE)] findITerm CLK] getNet]
set index 0
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf branch} $leaves {
        if {$branch ne "clk"} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [driver_inst [[$best findITerm A] getNet]]
    set net [[$parent findITerm A] getNet]
    lassign [$parent getLocation] parent_x parent_y
    set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    set location [$parent getLocation]
    if {$distance > $far} {
        set net $lite_feed
        set location [list $x $y]
    }
    add_clock_buffer clkbuf_macro_$index $location $net [list $iterm]
    puts [format "%s/%s on its own buffer from %s, %.1f um from it" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [expr {$distance / 1000.0}]]
    incr index
}
global_connect

# Constraints on the built tree
# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register offsets from the mean, in ps
proc register_offsets {} {
    set mean [mean_clock_arrival core_clk]
    lassign [::clock_arrival::measure core_clk] name pins means
    set offsets {}
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set offsets $inst [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]] - $mean}]
    }
    return $offsets
}

proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc mean_offset {insts offsets} {
    set times {}
    foreach inst $insts {
        if {[dict exists $offsets $inst]} {
            lappend times [dict get $offsets $inst]
        }
    }
    if {![llength $times]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc lift {buffer} {
    set input [$buffer findITerm A]
    set driver [driver_inst [$input getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set net [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $net
    return 1
}

# Gated branches toward the mean
# The builder takes a clock gate's pin for a register's, so the registers
# behind a gate came out about 100 ps late (run signoff-3). Each late gate gets
# a buffer beside it that moves up the free tree a level a round while its
# registers stay late, and back down a level if the last move made them early.
set window $::env(PORT_REGISTER_WINDOW_PS)
set offsets [register_offsets]
set gate_buffers {}
set index 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq $::env(LITE_GATE)} {
        continue
    }
    set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    set offset [mean_offset $sinks $offsets]
    if {$offset <= $window} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set buffer [add_clock_buffer clkbuf_gate_$index [$inst getLocation] [$clock_pin getNet] [list $clock_pin]]
    dict set gate_buffers $buffer [list $sinks {}]
    incr index
}
global_connect
estimate_parasitics -placement

set lifted 0
for {set round 0} {$round < 6} {incr round} {
    set offsets [register_offsets]
    set moves 0
    dict for {buffer entry} $gate_buffers {
        lassign $entry sinks history
        if {[mean_offset $sinks $offsets] > $window} {
            set net [[$buffer findITerm A] getNet]
            if {[lift $buffer]} {
                dict set gate_buffers $buffer [list $sinks [linsert $history 0 $net]]
                incr moves
            }
        }
    }
    incr lifted $moves
    estimate_parasitics -placement
    if {!$moves} {
        break
    }
}

set offsets [register_offsets]
set lowered 0
dict for {buffer entry} $gate_buffers {
    lassign $entry sinks history
    if {[mean_offset $sinks $offsets] < -$window && [llength $history]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $history 0]
        incr lowered
    }
}
estimate_parasitics -placement
set offsets [register_offsets]
dict for {buffer entry} $gate_buffers {
    lassign $entry sinks history
    puts [format "gated branch on %s: %d registers, %+.1f ps about the mean" [$buffer getName] \
        [llength $sinks] [mean_offset $sinks $offsets]]
}
puts "gated branches: [dict size $gate_buffers] buffers of their own, $lifted moves a level up, $lowered a level down"

# Port registers
set inputs [get_ports -filter "direction == input && name != clk"]
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set port_registers [sta::sta_to_db_inst $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_registers [sta::sta_to_db_inst $cell] 1
}

# Port register offsets from the mean, in ps
proc port_offsets {port_registers} {
    set offsets {}
    dict for {inst offset} [register_offsets] {
        if {[dict exists $port_registers $inst]} {
            dict set offsets $inst $offset
        }
    }
    return $offsets
}

# Port registers toward the mean
# The strip's west end comes out of the tree 40 to 70 ps late. A port register
# off the mean moves to the leaf of its branch within reach that is nearest
# the mean, with at most four added to a leaf so that its arrival hardly
# changes.
set window $::env(PORT_REGISTER_WINDOW_PS)
set reach [expr {$::env(PORT_REGISTER_REACH_UM) * [$block getDbUnitsPerMicron]}]
set mean [mean_clock_arrival core_clk]
lassign [::clock_arrival::measure core_clk] name pins means
set leaf_times {}
dict for {pin corners} $pins {
    set leaf [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend leaf_times $leaf [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set leaf_offset {}
dict for {leaf times} $leaf_times {
    dict set leaf_offset $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
}

set offsets [port_offsets $port_registers]
set added {}
set moved 0
set stuck 0
dict for {inst offset} $offsets {
    if {abs($offset) <= $window} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [driver_inst [$clock_pin getNet]]
    if {![dict exists $leaves $leaf]} {
        incr stuck
        continue
    }
    set branch [dict get $leaves $leaf]
    lassign [$inst getLocation] x y
    set best ""
    set best_offset [expr {abs($offset)}]
    dict for {candidate candidate_offset} $leaf_offset {
        if {![dict exists $leaves $candidate] || [dict get $leaves $candidate] ne $branch} {
            continue
        }
        if {[dict exists $added $candidate] && [dict get $added $candidate] >= 4} {
            continue
        }
        lassign [$candidate getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || abs($candidate_offset) >= $best_offset} {
            continue
        }
        set best $candidate
        set best_offset [expr {abs($candidate_offset)}]
    }
    if {$best eq ""} {
        incr stuck
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    dict incr added $best
    incr moved
}
estimate_parasitics -placement

# Late port registers onto buffers of their own
# Each group of late registers on one leaf gets a buffer beside it, fed one
# level above the leaf. Hung higher without a buffer, their wire would slow
# every branch of the net it joins.
set offsets [port_offsets $port_registers]
set groups {}
dict for {inst offset} $offsets {
    set leaf [driver_inst [[$inst findITerm CLK] getNet]]
    if {$offset > $window && [dict exists $leaves $leaf]} {
        dict lappend groups $leaf [$inst findITerm CLK]
    }
}
set port_buffers {}
set index 0
dict for {leaf clock_pins} $groups {
    set parent [driver_inst [[$leaf findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        continue
    }
    set buffer [add_clock_buffer clkbuf_port_$index [centre $clock_pins] [[$parent findITerm A] getNet] $clock_pins]
    dict set port_buffers $buffer $leaf
    incr index
}
global_connect
estimate_parasitics -placement

# Port buffers toward the mean

proc group_offset {buffer offsets} {
    set times {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[dict exists $offsets [$iterm getInst]]} {
            lappend times [dict get $offsets [$iterm getInst]]
        }
    }
    if {![llength $times]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set lifted 0
for {set round 0} {$round < 2} {incr round} {
    set offsets [port_offsets $port_registers]
    dict for {buffer leaf} $port_buffers {
        if {[group_offset $buffer $offsets] > $window} {
            incr lifted [lift $buffer]
        }
    }
    estimate_parasitics -placement
}

set offsets [port_offsets $port_registers]
set lowered 0
dict for {buffer leaf} $port_buffers {
    if {[group_offset $buffer $offsets] < -$window} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$leaf findITerm A] getNet]
        incr lowered
    }
}
puts "port registers: [dict size $port_buffers] buffers of their own, $lifted moves a level up, $lowered a level down"

# Repeaters on long clock buffer inputs
# A buffer left at its driver drove 130 um of wire with a clock slew of 220 ps
# against the 60 ps allowed. We keep the buffers beside their registers and
# split an input wire longer than the repeater distance evenly.
set step [expr {$::env(CLOCK_REPEATER_UM) * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach buffer [concat [dict keys $port_buffers] [dict keys $gate_buffers]] {
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    lassign [[driver_inst [$input getNet]] getLocation] driver_x driver_y
    set pieces [expr {int(ceil(double(abs($driver_x - $x) + abs($driver_y - $y)) / $step))}]
    set sink $input
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set fraction [expr {double($piece) / $pieces}]
        set location [list [expr {int($x + ($driver_x - $x) * $fraction)}] [expr {int($y + ($driver_y - $y) * $fraction)}]]
        set repeater [add_clock_buffer clkbuf_repeater_$repeaters $location [$sink getNet] [list $sink]]
        set sink [$repeater findITerm A]
        incr repeaters
    }
}
global_connect
estimate_parasitics -placement
puts "clock buffers of our own: $repeaters repeaters on their inputs"

# Chains still late after their repeaters
# Repeaters add their own delay, so a chain whose registers are late again
# moves its first repeater up a level, and back if that made them early.
proc chain_head {buffer} {
    set head $buffer
    while {1} {
        set driver [driver_inst [[$head findITerm A] getNet]]
        if {$driver eq "" || ![string match clkbuf_repeater_* [$driver getName]]} {
            return $head
        }
        set head $driver
    }
}

set chains {}
dict for {buffer leaf} $port_buffers {
    set sinks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    dict set chains $buffer $sinks
}
dict for {buffer entry} $gate_buffers {
    dict set chains $buffer [lindex $entry 0]
}
set chain_moves 0
for {set round 0} {$round < 2} {incr round} {
    set offsets [register_offsets]
    set lifted_heads {}
    dict for {buffer sinks} $chains {
        if {[mean_offset $sinks $offsets] > $window} {
            set head [chain_head $buffer]
            set net [[$head findITerm A] getNet]
            if {[lift $head]} {
                dict set lifted_heads $buffer [list $head $net]
                incr chain_moves
            }
        }
    }
    estimate_parasitics -placement
    set offsets [register_offsets]
    dict for {buffer move} $lifted_heads {
        if {[mean_offset [dict get $chains $buffer] $offsets] < -$window} {
            lassign $move head net
            set input [$head findITerm A]
            $input disconnect
            $input connect $net
            incr chain_moves -1
        }
    }
    estimate_parasitics -placement
}
puts "clock buffers of our own: $chain_moves chain moves a level up after the repeaters"

set offsets [register_offsets]
dict for {buffer sinks} $chains {
    puts [format "own clock buffer %s: %d registers, %+.1f ps about the mean" [$buffer getName] \
        [llength $sinks] [mean_offset $sinks $offsets]]
}

set offsets [port_offsets $port_registers]
set low 0.0
set high 0.0
dict for {inst offset} $offsets {
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
}
puts [format "port registers: %d moved to leaves nearer the mean, %d left; %+.1f to %+.1f ps about the mean" \
    $moved $stuck $low $high]

write_db $out/$::env(DESIGN).odb

# Reports
set report [open $out/clock.rpt w]
foreach clock {core_clk lite_clk} {
    puts $report [format "%s mean arrival: %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $report
report_clock_latency >> $out/clock.rpt
report_clock_skew -setup >> $out/clock.rpt
report_clock_skew -hold >> $out/clock.rpt
report_worst_slack -max > $out/worst_slack.rpt
report_tns -max >> $out/worst_slack.rpt
report_worst_slack -min >> $out/worst_slack.rpt
report_tns -min >> $out/worst_slack.rpt
