# ASAP7 views shared by synthesis and every layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_flavours {RVT LVT SLVT}

# technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
}

# memories of both partitions
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]

# The memories ship a typical view only, so the same file stands at every corner.
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

# Cells with crowded pins stay out for routability, flops without a scan twin
# stay out so that every register can be swapped, and scan flops and clock
# gates come only from the scan and clock steps. The set-reset flop stays in
# for the reset synchronizers, the only registers with an asynchronous clear.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_*
  SDF* ICG*
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_driver BUFx4_ASAP7_75t_R
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# corners of repair and sign-off, and the kit's one set of extraction rules
set timing_corners {SS FF}
set extraction_rules $platform_dir/rcx_patterns.rules

# Fill goes in after routing, so it takes plain fillers alone: the decaps'
# M1 blockages could meet wires already drawn. A gap takes the threshold
# flavour of its neighbours.
set filler_cells {}
foreach vt {R L SL} { lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# The kit has no antenna rules and no diode cell.
set antenna_diode ""

# layout views for the GDS: layer map and cells; the memories have none
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_[string trimright $vt VT]_220121a.gds }]
