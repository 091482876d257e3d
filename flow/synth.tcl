yosys -import

set design $::env(DESIGN)
set out $::env(BUILD)
set period $::env(SYNTH_PERIOD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow libraries, rvt first
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_lib $lib_dir/fakeram_256x64.lib
set flop_lib [lindex $libs 4]

# DFFHQx4 has no scan twin, and the platform bars the weak and scan cells
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

set lib_args {}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend lib_args -liberty $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# unpacked arrays are inferred as memories and mapped back to flip-flops word by
# word, so that each bit keeps its rtl name (info_field[63][8], not info_field[638])
set slang_args [list --top $design --compat=vcs --ignore-assertions --keep-hierarchy]
if {[info exists ::env(PARAMETERS)]} {
  foreach parameter $::env(PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, hierarchy kept
# -nordff keeps a register that addresses a case table out of the table's read
# port, where it would come back from memory_map with a numbered name
synth -top $design -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# register names survive mapping
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constraints -D $period

splitnets
opt_clean -purge

# a black box keeps its parameters and the localparams that slang derives
# from them, none of which the lane abstract has
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    tee -q -o $out/blackbox_$module.il dump t:$module
    set file [open $out/blackbox_$module.il]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $file]] {
      lappend names $name
    }
    close $file
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
}
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
