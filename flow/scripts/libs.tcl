# ---------------------------------------------------------------------------
# libs.tcl: ASAP7 library and LEF lists by corner
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_cache    $::env(LIB_CACHE)

# The kit ships most Liberty gzipped, and ABC reads only plain files, so
# make unpacks every view into LIB_CACHE first.
proc corner_libs {corner vts} {
  global lib_cache
  set files {}
  foreach vt $vts {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120} {
      lappend files $lib_cache/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
  return $files
}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_names {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64}
set macro_lefs  {}
set macro_libs  {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $platform_dir/lib/NLDM/$name.lib
}

set vt_all {LVT RVT SLVT}

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}
