# Scan flop insertion

read_db $::env(INPUT_DB)
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(STAGE_DIR)

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en drives no net"
}

# Scan twin of each flop master
set twins {}
foreach pair $::env(SCAN_FLOP_SWAP) {
    lassign [split $pair :] plain scan
    foreach flavour {L SL R} {
        set plain_master [$db findMaster ${plain}_ASAP7_75t_$flavour]
        set scan_master [$db findMaster ${scan}_ASAP7_75t_$flavour]
        if {$plain_master ne "NULL" && $scan_master ne "NULL"} {
            dict set twins [$plain_master getName] $scan_master
        }
    }
}

# Swap
# swapMaster refuses the scan master's two extra pins, so each flop is made
# again under its own name with its D, CLK and QN nets, SE on scan_en and SI
# open until the chains are stitched.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            lappend others "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
    incr swapped
}
if {[llength $others]} {
    error "scan: [llength $others] registers have no scan twin: [lrange $others 0 9]"
}

set report [open $out/scan.rpt w]
puts $report "swapped $swapped flops to scan flops"
set usage {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        dict incr usage $name
    }
}
dict for {name count} $usage {
    puts $report [format "%-24s %8d" $name $count]
}
close $report
puts "scan: swapped $swapped flops"

write_db $out/$::env(DESIGN).odb
