# Yosys synthesis of upt, run from the repository root
yosys -import

set out $::env(BUILD_DIR)/synth
file mkdir $out
set seq_lib [lindex [lsearch -all -inline $::env(SS_LIBS) *SEQ_LVT_SS*] 0]

set liberty_args {}
foreach lib $::env(SS_LIBS) {
    lappend liberty_args -liberty $lib
}

# ABC maps to LVT alone. Given all three flavours it picked SLVT for 38% of the
# cells, so faster flavours are left to timing repair, where they are counted.
set mapping_args {}
foreach lib [lsearch -all -inline $::env(SS_LIBS) *_LVT_SS_*] {
    lappend mapping_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use_args -dont_use $cell
}

# kit cells and SRAMs as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -ignore_miss_dir $lib
}

# RTL
read_slang --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# register arrays
# Arrays become one flop per word and bit before generic synthesis. Read-port
# flop merging and word widening would clone or rename RTL registers, and the
# RTL comparison in sign-off pairs registers by name.
yosys proc
memory -nordff -nowiden

# generic synthesis, one module at a time
# Units are mapped with their hierarchy so that the lanes are mapped once and equal
# registers in different units are never merged. The design is flattened at the end.
# Carry chains use Han-Carlson prefix trees. Kogge-Stone adders with ABC's speed
# script gave 190,000 cells against 155,000 with area recovery, while Yosys's
# ripple chains left a 26-bit add 610 ps late before placement. Han-Carlson
# with area recovery costs no cells over ripple and took 145 ps off that.
# State machines keep their RTL encoding, because one-hot recoding renames their
# state registers.
synth -top $::env(DESIGN) -booth -noabc -nofsm -extra-map +/choices/han-carlson.v
select -assert-none {t:$dlatch} {t:$_DLATCH*}

# register names
# Each flop is named after the register bit it drives, which keeps the names that
# slice placement, equivalence and the scan check look for.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, mapped for delay with area recovery
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
# The lanes' slice stage (the slicer's weight and the phase detector's rows)
# runs 30 gates deep. Mapped with the small sizes it stayed 88 ps short after
# placement repair, so the modules named in SYNTH_FULL_SIZE_MODULES are mapped
# first, with the x1 and larger sizes only. The second call maps the rest.
set full_size_args $dont_use_args
lappend full_size_args -dont_use *xp*_ASAP7*
if {[llength $::env(SYNTH_FULL_SIZE_MODULES)]} {
    abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$mapping_args {*}$full_size_args \
        {*}$::env(SYNTH_FULL_SIZE_MODULES)
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$mapping_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# area by unit
tee -q -o $out/upt_synth_units.txt stat -liberty $seq_lib {*}$liberty_args \
    -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]

# flat netlist
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
select -assert-none t:DHL* t:DLL*
tee -o $out/upt_synth_check.txt check -assert -mapped
tee -o $out/upt_synth_stat.txt stat {*}$liberty_args \
    -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
write_verilog -noattr -noexpr -nohex -nodec $out/upt_synth.v
