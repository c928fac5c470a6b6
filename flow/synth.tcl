# Synthesis of pce
yosys -import

set build $::env(BUILD_DIR)
set slow_lib $::env(LIB_SLOW)

# Read cells and SRAMs as black boxes
read_liberty -lib $slow_lib
foreach lib $::env(SYNTH_SRAM_LIBS) {
  read_liberty -lib $lib
}

# Elaborate at the chosen size
read_slang -D SYNTHESIS --ignore-assertions --top pce -G POINTS=$::env(POINTS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top pce

# Map generic logic
synth -flatten -top pce
chformal -remove
delete t:\$print
opt -purge

# Name flops after the registers they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the kit
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# Map logic for area
# The delay script of run base-2 gave 41,000 logic cells where this one gives
# 22,000 on about the same area, and placed timing was better with it.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -liberty $slow_lib {*}$dont_use -constr $constraints

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Check and write
tee -o $build/synth_check.txt check
check -assert -mapped
set lib_args [list -liberty $slow_lib]
foreach lib $::env(SYNTH_SRAM_LIBS) {
  lappend lib_args -liberty $lib
}
tee -q -o $build/synth_stat.json stat -json {*}$lib_args
tee -o $build/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
