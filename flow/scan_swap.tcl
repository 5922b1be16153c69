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

# Clock gates that synthesis put in for register enables have their test
# pin tied low. It joins scan_en, as in the gates that the RTL writes, so
# that every register behind a gate shifts.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net      [$test_pin getNet]
  if {$net eq $scan_net} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        error "clock gate [$inst getName]: its test pin is driven by [[$iterm getInst] getName], not tied low"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "clock gate [$inst getName]: its test pin is on a port other than scan_en"
    }
    $test_pin disconnect
  }
  $test_pin connect $scan_net
  incr joined
}
puts "scan swap: $joined clock gate test pins joined to scan_en"
global_connect
puts "scan swap: $swapped flops"
