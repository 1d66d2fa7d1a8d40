# Synthesis
yosys -import

set out $::env(STAGE_DIR)
file mkdir $out/lib

# Liberty
# Compressed views are unpacked at run time for ABC and dfflibmap.
set synth_libs {}
foreach lib $::env(SYNTH_LIBS) {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $out/lib/$name
        lappend synth_libs $out/lib/$name
    } else {
        lappend synth_libs $lib
    }
}
set seq_lib [lsearch -inline $synth_libs *SEQ*]
foreach lib $synth_libs {
    read_liberty -lib $lib
}
foreach lib $::env(SYNTH_BLACKBOX_LIBS) {
    read_liberty -lib $lib
}
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $synth_libs {
    lappend liberty -liberty $lib
}
set all_liberty $liberty
foreach lib $::env(SYNTH_BLACKBOX_LIBS) {
    lappend all_liberty -liberty $lib
}

# Elaboration
read_slang --top $::env(DESIGN) {*}$::env(RTL)
hierarchy -check -top $::env(DESIGN)

# Macros and clock gates
setattr -set keep 1 t:fakeram_256x128 t:fakeregfile_128x64 t:ICG*

# Registers as written
# Every RTL register keeps its own name so that the netlist can be proved
# against the RTL register by register, which rules out FSM recoding and
# register merging. Keep comes off before flop mapping so that registers
# without a load are still removed.
yosys proc
# Memories become flops word by word, since a merged read address register
# would leave an unnamed copy of the read pointer and widened words would
# rename the registers.
memory -nordff -nowiden
setattr -set keep 1 t:\$*dff*
# Registers are split into single-bit flops before wreduce, which joins the
# top bits of a register whose inputs are equal, keep or not.
simplemap t:\$*dff*

# Generic synthesis
# Adders keep Yosys's generic map (no full-adder cells), with Kogge-Stone carries.
synth -top $::env(DESIGN) -flatten -nofsm -run :fine
synth -top $::env(DESIGN) -run fine:check -noabc -extra-map $::env(LCU_MAP)
opt -purge

# Flop names
splitnets
yosys rename -wire t:\$_*DFF*
setattr -unset keep t:\$_*DFF*
opt_clean -purge

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Logic
# ABC maps for delay but inserts no buffers, since it has no wire model and
# repair after placement buffers where the wires are.
setundef -zero
abc -D $::env(ABC_DELAY_PS) {*}$liberty {*}$dont_use
opt_clean -purge

# Ties and feedthroughs
splitnets
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(FEEDTHROUGH_BUFFER)
opt_clean -purge

# Checks
tee -o $out/check.rpt check -assert -mapped
select -assert-none t:\$*

# Reports
tee -o $out/stat.rpt stat {*}$all_liberty
tee -q -o $out/stat.json stat -json {*}$all_liberty

write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN).v
