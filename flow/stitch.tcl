# Scan chains stitched by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set length_max $::env(SCAN_LENGTH_MAX)

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Input net of a buffer, an inverter or a clock gate
proc through_net {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [[$inst findITerm A] getNet]
    }
    if {[regexp {^ICG} $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    return NULL
}

# Clock domain of a net
proc net_domain {net} {
    global net_domains
    if {[dict exists $net_domains $net]} {
        return [dict get $net_domains $net]
    }
    set domain core
    set driver [driver_inst $net]
    if {$driver ne "NULL"} {
        if {[$driver getName] eq $::env(LITE_GATE)} {
            set domain lite
        } elseif {[set source [through_net $driver]] ne "NULL"} {
            set domain [net_domain $source]
        }
    }
    dict set net_domains $net $domain
    return $domain
}

# Net fed by an input port through buffers
proc fed_by_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Flops by domain, with their places
set net_domains {}
set flops {core {} lite {}}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops [net_domain [[$inst findITerm CLK] getNet]] [list $inst $x $y]
    foreach prefix $::env(RESET_SYNCS) {
        if {[string match $prefix.* [$inst getName]] && [fed_by_port [[$inst findITerm D] getNet]]} {
            dict set first_stages $inst $prefix
        }
    }
}
foreach prefix $::env(RESET_SYNCS) {
    if {$prefix ni [dict values $first_stages]} {
        error "stitch: no first stage found in $prefix"
    }
}

# Chains per domain
set lite_count [llength [dict get $flops lite]]
set core_count [llength [dict get $flops core]]
set lite_chains [expr {($lite_count + $length_max - 1) / $length_max}]
set core_chains [expr {$chain_count - $lite_chains}]
if {$core_chains < 1 || $core_count > $core_chains * $length_max} {
    error "stitch: $core_count core and $lite_count lite flops do not fit $chain_count chains of $length_max"
}

# Chain order
# Each band runs west along its southern half and back east along its northern
# half, so a chain starts and ends near its scan ports on the east edge. Run
# west to east only, the scan input crossed the strip and missed the input
# budget in functional mode.
proc bands {entries chains} {
    set entries [lsort -integer -index 2 $entries]
    set size [expr {([llength $entries] + $chains - 1) / $chains}]
    set ordered {}
    for {set start 0} {$start < [llength $entries]} {incr start $size} {
        set band [lrange $entries $start [expr {$start + $size - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set back [lsort -integer -index 1 [lrange $band $half end]]
        set chain {}
        foreach entry [concat $outward $back] {
            lappend chain [lindex $entry 0]
        }
        lappend ordered $chain
    }
    return $ordered
}

set chains {}
if {$lite_count} {
    foreach chain [bands [dict get $flops lite] $lite_chains] {
        lappend chains [list lite $chain]
    }
}
foreach chain [bands [dict get $flops core] $core_chains] {
    lappend chains [list core $chain]
}

# No chain ends on a synchronizer's first stage
set ends_moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain chain
    if {[dict exists $first_stages [lindex $chain end]]} {
        if {[llength $chain] < 2} {
            error "stitch: a chain of one synchronizer flop"
        }
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
        lset chains $index [list $domain $chain]
        incr ends_moved
    }
}

# Connect
set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
set leftover {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The port leaves its tie-off for the last flop's output.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
        lappend leftover $tied
    }
    puts $report [format "chain %2d %-4s %4d flops  %s ... %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Tie-offs and their buffers that now drive nothing
while {[llength $leftover]} {
    set net [lindex $leftover 0]
    set leftover [lrange $leftover 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        set source [expr {[$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        if {$source ne "NULL"} {
            lappend leftover $source
        }
    }
    odb::dbNet_destroy $net
}

set summary "stitch: [llength $chains] chains, $lite_chains lite and $core_chains core; $lite_count lite and $core_count core flops; $ends_moved chain ends moved off a synchronizer's first stage"
puts $summary
puts $report $summary
close $report
