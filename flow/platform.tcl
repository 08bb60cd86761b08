# ASAP7 KIT
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

# The first flavor gives the flops, clock gates, ties and clock buffers.
set vt_flavors {LVT RVT SLVT}
set vt_tags {L R SL}

# Standard cell Liberty of every flavor at one corner (SS, TT or FF).
proc kit_libs {corner {flavors {}}} {
  if {$flavors eq ""} {
    set flavors $::vt_flavors
  }
  set files {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
    }
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# MACROS
# Every fakeram and fakeregfile view is typical only, and is read at every corner.
set kit_macros {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set level_macros(halyard_mre) {fakeram7_256x256 fakeram_256x64}
set level_macros(mre_pipe) {fakeregfile_128x64}
set level_macros(mre_count) {fakeram7_256x32}
set level_partitions(halyard_mre) {mre_pipe mre_count}
set level_partitions(mre_pipe) {}
set level_partitions(mre_count) {}

proc macro_lib {name} {
  return $::lib_dir/$name.lib
}

proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

# CELLS KEPT OUT
# DFFHQx4, the negative-edge flops and the latches have no rising-edge scan twin.
# Scan flops and clock gates are placed only by the scan script and clockgate.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
