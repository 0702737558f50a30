set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# the first flavour gives flops, tie cells and clock buffers
set vt_flavours {L R SL}
set primary_vt [lindex $vt_flavours 0]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_names {fakeram_256x64 fakeram7_128x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# slow is SS 0.63 V 100 C, typical TT 0.70 V 25 C, fast FF 0.77 V 0 C
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
foreach corner {slow typical fast} {
  set cell_libs($corner) {}
  foreach vt $vt_flavours {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}VT_$corner_tag($corner)_nldm_$stamp.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}VT_$corner_tag($corner)_nldm_220123.lib
  }
}

# DFFHQx4 has no scan twin, registers stay in the first flavour, and the platform bars the rest
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
foreach vt [lrange $vt_flavours 1 end] {
  lappend dont_use_cells DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt
}

set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_lo_cell TIELOx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set site_name asap7sc7p5t

# buffer trees for data nets of very high fanout
set tree_buffer BUFx4f_ASAP7_75t_$primary_vt
set tree_fanout 48
set tree_leaf 24
set tree_branch 8

