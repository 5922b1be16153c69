# ============================================================================
# libraries.tcl    Technology, cell and macro views of each corner
# ============================================================================

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# A stage times the slow corner alone unless it names its corners
if {![info exists lib_corners]} {
  set lib_corners {slow}
}
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}

set lib_dir $platform_dir/lib/NLDM
foreach corner $lib_corners {
  set code  [dict get $corner_libraries $corner]
  set scope [expr {[llength $lib_corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour $vt_flavours {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${code}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${flavour}VT_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${flavour}VT_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${code}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$scope $lib_dir/$master.lib
  }
}
