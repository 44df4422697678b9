# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.27

# Barred cells
# The kit bars the weak xp cells. DFFHQx4 is barred as well because it has no
# scan twin, so flops map to DFFHQN and are swapped for SDFH later.
# Synthesis also bars the scan flops and clock gates, which come from that
# swap and from the RTL's wrapper; repair may still resize them.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set kit_synth_dont_use {SDF* ICG*}

# Cell suffix of each threshold voltage
set kit_vt_tag [dict create LVT L RVT R SLVT SL]

# Liberty files of one corner (SS, TT or FF) for a list of threshold voltages
proc kit_libs {corner vts} {
  global kit_lib_dir
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cell LEFs for a list of threshold voltages
proc kit_cell_lefs {vts} {
  global kit_dir kit_vt_tag
  set lefs {}
  foreach vt $vts {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}
