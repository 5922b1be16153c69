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

# The gates view draws only the nets of the clk_core tree, found by walking
# from the port through buffers and clock gates. Its gates come from the
# list that flow/clock_gates.py writes, which gives each gate its kind.
if {$picture_view eq "gates"} {
  set block [ord::get_db_block]
  set tree_nets {}
  set pending [list [$block findNet clk_core]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && $pin ne "CLK"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  set gate_list [flow_setting PICTURE_GATES ""]
  if {$gate_list eq "" || ![file exists $gate_list]} {
    puts "PICTURE FAILED: PICTURE_GATES names no gate list"
    exit 1
  }
  set gate_marks {}
  set gate_counts [dict create]
  set list_file [open $gate_list]
  gets $list_file
  while {[gets $list_file line] >= 0} {
    lassign [split $line \t] name kind unit clock x y sinks depth origin
    if {$clock eq "clk_core"} {
      set mark "$kind [expr {$origin eq "gate" ? "gate" : "copy"}]"
      lappend gate_marks [list $mark $x $y]
      dict incr gate_counts $mark
    }
  }
  close $list_file

  set die [$block getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top   [ord::dbu_to_microns [$die yMax]]
  set gate_style [dict create \
    "register file gate"  [list "#40ff40" 22 "\u25a0"] \
    "RTL gate"            [list "#ff8c00" 22 "\u25c6"] \
    "synthesis gate"      [list "#ffffff"  9 "+"] \
    "always enabled gate" [list "#ff4040" 10 "\u25b2"] \
    "register file copy"  [list "#40ff40"  8 "\u2022"] \
    "RTL copy"            [list "#ff8c00"  8 "\u2022"] \
    "synthesis copy"      [list "#b0b0b0"  8 "\u2022"] \
    "always enabled copy" [list "#ff4040"  8 "\u2022"]]
  foreach mark [dict keys $gate_counts] {
    if {![dict exists $gate_style $mark]} {
      puts "PICTURE FAILED: no marker for a clk_core $mark in $gate_list"
      exit 1
    }
  }
}

# Spare clusters and their boxes
if {$picture_view eq "spares"} {
  set spare_boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spare_boxes $cluster]} {
      lassign [dict get $spare_boxes $cluster] x1 y1 x2 y2
      set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set spare_boxes $cluster $corners
  }
  if {[dict size $spare_boxes] == 0} {
    puts "PICTURE FAILED: no spare cell in $picture_def"
    exit 1
  }
  puts "picture: [dict size $spare_boxes] spare clusters"
}

# Macros and pins over the placement density in 2 um bins, which stays
# small as a PNG where the outlines of 60,000 cells would not. The floorplan
# view adds the M9 supply straps, and the routed view shows the clock wiring
# on the tree layers instead of all 70,000 nets. The spares view marks each
# cluster with a square, because its two rows of cells are only a few pixels
# high. The view settings act only inside the viewer, which runs them and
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
  } elseif {$view eq "gates"} {
    foreach layer {M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Labels" visible true
    foreach net $::tree_nets {
      gui::focus_net $net
    }
    # Copies first, so that the gates they copy stay on top
    foreach role {copy gate} {
      foreach mark $::gate_marks {
        lassign $mark name x y
        if {[lindex $name end] eq $role} {
          lassign [dict get $::gate_style $name] colour size glyph
          add_label -position [list $x $y] -color $colour -size $size $glyph
        }
      }
    }

    # Legend in two rows under the die, gates above copies
    set row_x [dict create gate 4 copy 4]
    set row_y [dict create gate -5 copy -11]
    dict for {name style} $::gate_style {
      if {[dict exists $::gate_counts $name]} {
        lassign $style colour size glyph
        set role [lindex $name end]
        set text [string map {"register file" register-file "always enabled" always-enabled} $name]
        set text "$glyph $text ([dict get $::gate_counts $name])"
        add_label -position [list [dict get $row_x $role] [dict get $row_y $role]] -anchor "left center" \
          -color $colour -size 12 $text
        dict incr row_x $role [expr {int(ceil(1.7 * [string length $text])) + 6}]
      }
    }
    save_image -area [list -2 -16 [expr {$::die_right + 2}] [expr {$::die_top + 2.5}]] -width 900 $path
    return
  } elseif {$view eq "spares"} {
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement Alpha 50
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_display_controls "Misc/Labels" visible true
    select -type Inst -name *u_macro -highlight 1
    select -type Inst -name spare_* -highlight 2
    dict for {cluster box} $::spare_boxes {
      lassign [lmap value $box {ord::dbu_to_microns $value}] x1 y1 x2 y2
      add_label -position [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] -anchor center \
        -color "#00ffff" -size 24 "\u25a1"
      add_label -position [list [expr {($x1 + $x2) / 2}] [expr {$y2 + 2.3}]] -anchor "bottom center" \
        -color "#ffffff" -size 10 [string range $cluster 6 end]
    }

    # Legend under the die
    set die [[ord::get_db_block] getDieArea]
    set die_right [ord::dbu_to_microns [$die xMax]]
    set die_top   [ord::dbu_to_microns [$die yMax]]
    add_label -position {4 -6} -anchor "left center" -color "#00ffff" -size 12 \
      "\u25a1 spare cluster spare_<column>_<row> ([dict size $::spare_boxes])"
    add_label -position {90 -6} -anchor "left center" -color "#ffff00" -size 12 "\u25a0 register file"
    save_image -area [list -2 -11 [expr {$die_right + 2}] [expr {$die_top + 2}]] -width 900 $path
    return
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
