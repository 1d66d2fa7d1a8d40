# Macro groups and logic columns

# Groups, west to east
set macro_groups [list \
    [list grants fakeregfile_128x64 u_grants.*u_bank0.* u_grants.*u_bank1.* $::env(REGFILE_CHANNEL)] \
    [list pair0 fakeram_256x128 u_pair0.*u_bank_even.* u_pair0.*u_bank_odd.* $::env(PAIR_CHANNEL)] \
    [list pair1 fakeram_256x128 u_pair1.*u_bank_even.* u_pair1.*u_bank_odd.* $::env(PAIR_CHANNEL)] \
    [list context fakeram_256x128 u_context.*u_ram_low.* u_context.*u_ram_high.* $::env(PAIR_CHANNEL)] \
    [list pair2 fakeram_256x128 u_pair2.*u_bank_even.* u_pair2.*u_bank_odd.* $::env(PAIR_CHANNEL)] \
    [list pair3 fakeram_256x128 u_pair3.*u_bank_even.* u_pair3.*u_bank_odd.* $::env(PAIR_CHANNEL)]]

# Logic columns, one west of the groups and one east of each
set column_names {lite port0 port1 tracker_west tracker_east port2 port3}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macros by master and instance pattern
set macro_insts {}
set placed {}
foreach group $macro_groups {
    lassign $group name master_name west_pattern east_pattern channel
    foreach side {west east} pattern [list $west_pattern $east_pattern] {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "macros: $name $side: [llength $found] instances of $master_name match $pattern"
        }
        dict set macro_insts $name $side [lindex $found 0]
        lappend placed [[lindex $found 0] getName]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "macros: [$inst getName] belongs to no group"
    }
}

# Column widths by weight
set groups_width 0.0
foreach group $macro_groups {
    lassign $group name master_name west_pattern east_pattern channel
    set master [[dict get $macro_insts $name west] getMaster]
    dict set group_widths $name [expr {2 * [ord::dbu_to_microns [$master getWidth]] + $channel}]
    set groups_width [expr {$groups_width + [dict get $group_widths $name]}]
}
set free_width [expr {$core_x1 - $core_x0 - $groups_width}]
set weights $::env(COLUMN_WEIGHTS)
if {[llength $weights] != [llength $column_names]} {
    error "macros: COLUMN_WEIGHTS needs one entry for each of $column_names"
}
set weight_sum [tcl::mathop::+ {*}$weights]

# Placement
# The west macro of each group is mirrored (MY) so that its pins, on the west
# edge in R0, face the east macro's across the channel. Macros sit on 2.16 um
# steps from the core's lower edge to keep both the 0.27 um rows and the
# 0.048 um M4 tracks.
set regions {}
set x $core_x0
foreach column $column_names weight $weights group [concat $macro_groups {{}}] {
    set width [expr {$free_width * $weight / $weight_sum}]
    if {$column ni {lite port3} && $width < $::env(MACRO_GAP_MIN)} {
        error "macros: column $column is [format %.2f $width] um wide, under $::env(MACRO_GAP_MIN) um"
    }
    dict set regions $column [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    if {$group eq ""} {
        break
    }

    lassign $group name
    set start $x
    foreach side {west east} orientation {MY R0} {
        set inst [dict get $macro_insts $name $side]
        set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set macro_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        # The register files stand on the south row with the SRAMs, since at
        # mid-height they were furthest from the M7 feed points and had the
        # worst static drop (run signoff-3).
        set y [expr {$core_y0 + $::env(MACRO_SOUTH_SPACE)}]
        set y [expr {$core_y0 + 2.16 * round(($y - $core_y0) / 2.16)}]
        if {$y + $macro_height > $core_y1} {
            error "macros: $name does not fit in a core [expr {$core_y1 - $core_y0}] um high"
        }
        set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width}]
        if {$side eq "west"} {
            set x [expr {$x + [dict get $group_widths $name] - 2 * $macro_width}]
        }
    }
    dict set regions $name [list $start $x]
}

# Report
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] lx ly
        set line [format "macro %-32s %-20s %-3s at %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]]
        puts $line
        puts $report $line
    }
}
dict for {name span} $regions {
    set line [format "region %-13s x %9.3f to %9.3f (%.2f um)" $name {*}$span [expr {[lindex $span 1] - [lindex $span 0]}]]
    puts $line
    puts $report $line
}
