# Power grid definition

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
lassign $::env(M5_STRAP) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(M6_STRAP) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(M7_STRAP) width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 cut pitch is set because pdngen puts cuts 34 nm apart under wide
# straps, where the rule is 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $::env(M6_M7_CUT_PITCH) $::env(M6_M7_CUT_PITCH)]

# Macros
# Their supply pins are M4 stripes across the macro, reached by M5 straps over it.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -orient {R0 MY R180 MX} -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains CORE
lassign $::env(MACRO_M5_STRAP) width spacing pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Feed points
# Each M7 strap gets a supply pin at its north and south ends, where the
# chip's grid meets the block. Nothing else feeds the nets.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set feed_points 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSpecial
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                continue
            }
            if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} {
                continue
            }
            foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + [$wire getDX]}] \
                                  [expr {[$die yMax] - [$wire getDX]}] [$die yMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m7 [$wire xMin] $y0 [$wire xMax] $y1
                $bpin setPlacementStatus FIRM
                incr feed_points
            }
        }
    }
}
puts "feed points: $feed_points on M7 strap ends"
