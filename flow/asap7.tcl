# ASAP7 kit settings

set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_R
set kit(tie_low) TIELOx1_ASAP7_75t_R
set kit(clock_gate_pattern) ICG*

# technology and cell views
set kit(tech_lef) $kit(platform)/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) {}
foreach flavor {R L SL} {
  lappend kit(cell_lefs) $kit(platform)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set kit(rc_script) $kit(platform)/setRC.tcl

# corners: file tag and Liberty set
set kit(corner_tags) {slow SS fast FF typical TT}
proc kit_liberty {corner} {
  global kit
  set tag [dict get $kit(corner_tags) $corner]
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $kit(platform)/lib/NLDM/asap7sc7p5t_[format $group $flavor $tag]
    }
  }
  return $files
}

# memories: one typical view serves every corner
proc kit_macro_views {master} {
  global kit
  return [list $kit(platform)/lef/$master.lef $kit(platform)/lib/NLDM/$master.lib]
}

# routing tracks; M6 starts at 12 nm like M4, so that pins on both stay on
# track when a block is flipped
set kit(tracks) {
  M1 {0.009 0.036 0.009 0.036}
  M2 {0.009 0.036 {0.045 0.081 0.117 0.153 0.189 0.225 0.270} 0.270}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.012 0.064}
  M7 {0.016 0.064 0.016 0.064}
  M8 {0.116 0.080 0.116 0.080}
  M9 {0.116 0.080 0.116 0.080}
}

# scan twins of the plain flops; both keep CLK, D and QN
set kit(scan_twins) {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
# cells that repair may not use: the weakest sizes have poor pin access, and
# latches and flops without a scan twin come in by hand only
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*}
set kit(flop_pattern) {^(ASYNC_)?DFF}
set kit(scan_pattern) {^SDF}
