yosys -import

set top $::env(DESIGN)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

# LIBRARIES
# Slow corner, LVT and RVT only. The first Vt named gives the flops.
set liberty {}
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    lappend liberty {*}[glob $out/lib/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
}
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICG* DHLx* DLLx*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_slang $::env(STUBS) {*}$::env(RTL_FILES) --top $top -G SOLVER_CELLS=$::env(SOLVER_CELLS) \
  --keep-hierarchy --no-implicit-memories
foreach lib $liberty {
  read_liberty -lib -ignore_redef $lib
}
hierarchy -check -top $top

# UNIT BOUNDARIES
# Each unit stays a module through mapping so that its cells can be counted,
# and everything below a unit is flattened into it.
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 ${unit}$*
}
flatten
opt_clean

# KEEP ATTRIBUTES
# A keep on a register's wire does not stop opt_merge from folding replicated
# registers, so each driving cell is split into bits and marked keep itself.
yosys proc
simplemap w:* a:keep %i %ci1 w:* %d
setattr -set keep 1 w:* a:keep %i %ci1 w:* %d

# GENERIC SYNTHESIS
# Kogge-Stone carry trees: a 32-bit add in 750 ps, against 950 ps for the default.
# -nofsm and -nordff keep each state machine's encoding and each register
# ahead of a ROM as written: recoded or merged, those registers had no RTL
# twin, and the rtl check could not pair them (trial S1 paired all 9,963 with
# both flags).
synth -top $top -nofsm -nordff -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -nofsm -nordff -noabc -run fine:
opt -purge

# REGISTER NAMES
# Each flop is named after the register bit that it drives, before mapping
# inverts its output, so that the netlist's registers pair with the RTL's.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
# ABC's stock delay script spent 35 s on each slot's multiplier for 8% fewer
# cells and the same delay, so choice computation and delay mapping alone run.
set delay $::env(ABC_DELAY_PS)
abc -D $delay {*}$liberty_args {*}$dont_use_args -script "+strash;&get,-n;&dch,-f;&nf,-D,$delay;&put"
opt_clean -purge
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

# CELL COUNT
tee -o $reports/1_synth_stat.txt stat -top $top {*}$liberty_args
tee -o $reports/1_synth_stat.json stat -json -top $top {*}$liberty_args

# NETLIST
# Cells get names from their nets before flattening, so that every instance
# keeps its unit's path.
autoname
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
