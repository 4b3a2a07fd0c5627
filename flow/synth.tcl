yosys -import

set build $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt $::env(SYNTH_VT)
set liberty [list \
  $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
set seq_lib [lindex $liberty end]
set macro_lib $lib_dir/fakeram_256x128.lib

set lib_args {}
foreach lib [concat $liberty [list $macro_lib]] {
  lappend lib_args -liberty $lib
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# READ
foreach lib [concat $liberty [list $macro_lib]] {
  read_liberty -lib -overwrite $lib
}
set blackboxes {}
foreach cell [list fakeram_256x128 ICGx2_ASAP7_75t_$vt] {
  lappend blackboxes --blackboxed-module $cell
}
read_slang --top $::env(DESIGN) --compat=vcs --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# LANE REGISTERS
# Neighbouring lanes load equal bits into their inputs. Every copy is kept, or one flop would serve several lanes.
yosys proc
foreach pattern $::env(SYNTH_KEEP_REGISTERS) {
  setattr -set keep 1 w:$pattern %ci1:+\$dff\[Q\] c:* %i
}

# GENERIC LOGIC
# No adder cells are mapped, because ABC finds faster carry logic from gates.
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -noabc {*}$adders -run fine:check
opt_clean -purge
yosys rename -wire

# FLOPS
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$vt"
# The platform's load: four input pins of the smallest buffer.
puts $file "set_load 3.898"
close $file
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constr -D $::env(SYNTH_ABC_PERIOD)
splitnets
opt_clean -purge
# One tie cell per constant pin, so that none has to drive a net across the die.
hilomap -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# CHECK AND WRITE
tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
