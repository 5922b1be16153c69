# ============================================================================
# check_slices.tcl    Slice sites on the routed database
# ============================================================================

source flow/settings.tcl
set check_db [flow_setting SLICE_DB $build_dir/final.odb]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_db $check_db

set slice_report $build_dir/slice_final.rpt
source flow/slice_check.tcl
