# ============================================================================
# scan_swap.tcl    Replace every flop by its scan twin
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same drive and Vt. Both have only QN, so
# the function is unchanged; in shift the chain inverts at every flop.
# SE joins scan_en now, SI stays open until the chains are stitched.

set db         [ord::get_db]
set block      [ord::get_db_block]
set scan_net   [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  error "no scan_en net in the netlist"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {![$inst isBlock] && [[$inst getMaster] isSequential] \
        && ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename ${name}__old
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_net
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $refused] > 0} {
  error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
global_connect
puts "scan swap: $swapped flops"
