# ============================================================================
# kept_nets.tcl    Hold or release the nets kept for metal-only changes
# ============================================================================

# Placement and timing repair fold inverter pairs and so can remove a net that
# a metal-only change will tap. The stages that remove buffers hold the kept
# nets, and release them afterwards, because clock-gate and hold repair in
# the later stages must still connect to them.
proc hold_kept_nets {hold} {
  set block [ord::get_db_block]
  set kept_list [open flow/kept_nets.txt r]
  while {[gets $kept_list line] >= 0} {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name] || [string match apb_paddr* $name]} {
      continue
    }
    set names [list $name]
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base high low]} {
      set names {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\\\[$bit\\\]"
      }
    }
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        close $kept_list
        error "kept net $net_name is not in the design"
      }
      $net setDoNotTouch $hold
    }
  }
  close $kept_list
}
