set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(BUILD)

set_thread_count $::env(THREADS)

proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach view [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $view
}

# the platform libraries repeat some timing groups, and its fast rvt
# library lacks arcs that the slow one has; both are known and harmless
suppress_message STA 1212
suppress_message STA 1111

# timing views by corner
# the sram has a typical view only, and OpenSTA takes a library once, so each
# corner reads its own renamed copy
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  set file [open $lib_dir/fakeram_256x64.lib]
  set text [read $file]
  close $file
  regsub {library\s*\(\s*fakeram_256x64\s*\)} $text "library(fakeram_256x64_$corner)" text
  set copy $out/fakeram_256x64_$corner.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty -corner $corner $copy
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    foreach lib $::env(BLOCK_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# the weak, scan and latch cells stay out of repair; scan flops come only from
# the swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
