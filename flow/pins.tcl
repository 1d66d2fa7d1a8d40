# Pin placement

set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc span_middle {first last} {
    expr {([lindex $first 0] + [lindex $last 1]) / 2.0}
}

# Pin groups
# Each entry gives the side, the port patterns in order, the centre along the
# edge and the port at the centre itself. Ingress port p is centred on its
# column and its pair together, and the clock sits mid-way in the north group.
set pin_groups [list \
    [list south {dec0_*} [span_middle [dict get $regions port0] [dict get $regions pair0]]] \
    [list south {dec1_*} [span_middle [dict get $regions port1] [dict get $regions pair1]]] \
    [list south {dec2_*} [span_middle [dict get $regions pair2] [dict get $regions port2]]] \
    [list south {dec3_*} [span_middle [dict get $regions pair3] [dict get $regions port3]]] \
    [list north {m_axi_aw* m_axi_w* m_axi_b* desc_* fb_*} [expr {$die_x1 / 2}] clk] \
    [list west {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* lite_rst_n rst_n lite_phase} [expr {$die_y1 / 2}]] \
    [list east {scan_en scan_in* scan_out*} [expr {$die_y1 / 2}]]]

# Bus bits in index order
proc port_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} [string map {\\ {}} $a] -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} [string map {\\ {}} $b] -> base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}
}

# Snapping notes are suppressed, since pins land on tracks by construction.
suppress_message PPL 70

set placed_pins [dict create]
foreach group $pin_groups {
    lassign $group side patterns centre middle_pin
    if {$side in {north south}} {
        set layer [$tech findLayer $::env(PIN_LAYER_NS)]
        set tracks [[$block findTrackGrid $layer] getGridX]
    } else {
        set layer [$tech findLayer $::env(PIN_LAYER_WE)]
        set tracks [[$block findTrackGrid $layer] getGridY]
    }

    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![dict exists $placed_pins $name] && $name ni $matched && $name ni $names} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "pins: $pattern matches no port"
        }
        lappend names {*}[lsort -command port_order $matched]
    }

    # Centre of the group on the nearest track, then every PIN_PITCH_TRACKS tracks
    set middle [ord::microns_to_dbu $centre]
    set nearest 0
    for {set i 0} {$i < [llength $tracks]} {incr i} {
        if {abs([lindex $tracks $i] - $middle) < abs([lindex $tracks $nearest] - $middle)} {
            set nearest $i
        }
    }
    set step $::env(PIN_PITCH_TRACKS)
    set half [expr {[llength $names] / 2}]
    set slots {}
    for {set i 0} {$i < [llength $names]} {incr i} {
        if {$middle_pin ne "" && $i >= $half} {
            lappend slots [expr {$nearest + $step * ($i - $half + 1)}]
        } else {
            lappend slots [expr {$nearest + $step * ($i - $half)}]
        }
    }
    if {$middle_pin ne ""} {
        lappend names $middle_pin
        lappend slots $nearest
    }
    if {[lindex $slots 0] < 0 || [tcl::mathfunc::max {*}$slots] >= [llength $tracks]} {
        error "pins: the $side group [lindex $patterns 0] does not fit on its edge"
    }

    set width [ord::dbu_to_microns [$layer getWidth]]
    set length $::env(PIN_LENGTH)
    foreach name $names slot $slots {
        set track [ord::dbu_to_microns [lindex $tracks $slot]]
        switch $side {
            south { set location [list $track 0] ; set size [list $width $length] }
            north { set location [list $track $die_y1] ; set size [list $width $length] }
            west { set location [list 0 $track] ; set size [list $length $width] }
            east { set location [list $die_x1 $track] ; set size [list $length $width] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
            -force_to_die_boundary
        dict set placed_pins $name $side
    }
    set line [format "pins %-5s %-12s %4d pins centred at %.3f um" $side [lindex $patterns 0] [llength $names] $centre]
    puts $line
    puts $report $line
}

foreach bterm [$block getBTerms] {
    if {![dict exists $placed_pins [$bterm getName]]} {
        error "pins: port [$bterm getName] belongs to no group"
    }
}
