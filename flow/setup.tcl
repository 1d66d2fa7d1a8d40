# Common OpenROAD setup

# The platform's track and RC scripts also name M8 and above, which this stack
# lacks, so we run them line by line and skip lines for missing layers.
proc source_platform {path} {
    set tech [ord::get_db_tech]
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    foreach line $lines {
        if {[regexp {(?:-layer|-via|^make_tracks)\s+(\S+)} $line -> layer]
                && [$tech findLayer $layer] eq "NULL"} {
            puts "skipped for the M7 stack: $line"
            continue
        }
        uplevel #0 $line
    }
}

# Cells kept out of mapping and repair
proc set_flow_dont_use {} {
    foreach pattern [concat $::env(DONT_USE) $::env(REPAIR_DONT_USE)] {
        set_dont_use [get_lib_cells $pattern]
    }
}

# Corners
# The macros have a typical view only, which serves every corner. STA-1212 is
# suppressed because OpenSTA warns on each timing group that the cell views
# put on some output pins.
suppress_message STA 1212
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

if {[ord::get_db_block] ne "NULL"} {
    set_flow_dont_use
}
