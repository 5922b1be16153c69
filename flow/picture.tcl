# ============================================================================
# picture.tcl    Small picture of a placed or routed layout
# ============================================================================

source flow/settings.tcl
set picture_def [flow_setting PICTURE_DEF $build_dir/3_place.def]
set picture_png [flow_setting PICTURE_PNG runs/libourne_bf_place.png]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $picture_def

set picture_view [flow_setting PICTURE_VIEW density]

# Macros and pins over the placement density in 2 um bins, which stays
# small as a PNG where the outlines of 60,000 cells would not. The floorplan
# view adds the M9 supply straps, and the routed view shows the clock wiring
# on the tree layers instead of all 70,000 nets. The view settings act only inside the viewer, which runs them and
# closes.
proc draw_picture {path view} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$view eq "clock"} {
    foreach layer {M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
  } elseif {$view eq "floorplan"} {
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    select -type Inst -name *u_macro -highlight 1
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
  } else {
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -width [expr {$view eq "floorplan" ? 720 : 900}] $path
}

gui::show "draw_picture [file normalize $picture_png] $picture_view" false
