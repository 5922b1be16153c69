# ============================================================================
# eco_netlist.tcl    Netlist comparison by register and fan-in cone
# ============================================================================

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc output_pin {master pin} {
  global pin_direction
  set key $master/$pin
  if {![info exists pin_direction($key)]} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "no library cell $master"
    }
    set term [$cell findMTerm $pin]
    if {$term eq "NULL"} {
      error "$master has no pin $pin"
    }
    set pin_direction($key) [expr {[$term getIoType] eq "OUTPUT"}]
  }
  return $pin_direction($key)
}

# Function without drive and Vt
proc cell_function {master} {
  if {[regexp {^([A-Z0-9]+?)(xp[0-9]+|x[0-9]+(p[0-9]+)?f?|x[0-9]+DC)_ASAP7_75t_[A-Z]+$} $master -> base]} {
    return $base
  }
  return $master
}

# Cell kinds
proc is_register_cell {master} {
  regexp {^(DFF|SDF|ICG|fakeregfile)} $master
}

proc is_buffer_cell {master} {
  regexp {^(BUF|HB)} $master
}

proc is_tie_cell {master} {
  regexp {^TIE} $master
}

# Register name without cell kind
proc register_key {name} {
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  return $name
}

# ----------------------------------------------------------------------------
# Reading a flat netlist
# ----------------------------------------------------------------------------

proc strip_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return $token
}

# Netlist into global arrays by tag
proc read_flat_netlist {tag path} {
  upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver \
    ${tag}_loads loads ${tag}_port port
  foreach name {master pins driver loads port value leaf support table rare} {
    uplevel #0 [list array unset ${tag}_$name]
  }

  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    set word [lindex [split $statement " \t\n("] 0]
    switch -- $word {
      input - output {
        set statement [string map {"\n" " "} $statement]
        if {![regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$} $statement -> direction - high low names]} {
          error "$path: unread port statement: $statement"
        }
        foreach name [split $names ","] {
          set name [strip_name $name]
          if {$high eq ""} {
            set port($name) $direction
          } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
              set port($name\[$bit\]) $direction
            }
          }
        }
        continue
      }
      wire - module - endmodule {
        continue
      }
      assign - inout {
        error "$path: $word statements are not handled"
      }
    }
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell name body]} {
      error "$path: unread statement: [string range $statement 0 80]"
    }
    set instance [strip_name $name]
    set master($instance) $cell
    set pins($instance) {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      if {$value eq ""} {
        continue
      }
      if {[string index $value 0] eq "\{"} {
        set bits [split [string trim $value "{} \n"] ","]
        set index [expr {[llength $bits] - 1}]
        foreach bit $bits {
          lappend pins($instance) "$pin\[$index\]" [strip_name $bit]
          incr index -1
        }
      } else {
        lappend pins($instance) $pin [strip_name $value]
      }
    }
  }

  foreach instance [array names master] {
    set cell $master($instance)
    foreach {pin net} $pins($instance) {
      if {[output_pin $cell $pin]} {
        if {[info exists driver($net)]} {
          error "$path: net $net has two drivers"
        }
        set driver($net) [list $instance $pin]
      } else {
        lappend loads($net) [list $instance $pin]
      }
    }
  }
  return [array size master]
}

proc pin_net {tag instance pin} {
  upvar #0 ${tag}_pins pins
  foreach {name net} $pins($instance) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Nets are compared by words of random patterns over the same leaf values
# in every netlist: register and macro outputs by name, ports, constants. A
# net over at most exact_leaves leaves gets its whole truth table instead.
# Words hold three parts, with leaves at 1 in half, one sixteenth and
# fifteen sixteenths of the patterns, so that wide ANDs, ORs and
# comparisons toggle too.
set exact_leaves 14
set table_bits   [expr {1 << $exact_leaves}]
set pattern_bits [expr {3 * $table_bits}]
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
set table_mask   [expr {(1 << $table_bits) - 1}]

# Pool of uniform words, turned and mixed for each leaf
expr {srand(1)}
set random_pool {}
for {set index 0} {$index < 16} {incr index} {
  set word 0
  for {set bit 0} {$bit < $table_bits} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * 1073741824)}]
  }
  lappend random_pool [expr {$word & $table_mask}]
}

proc uniform_word {} {
  global random_pool table_bits table_mask
  set word 0
  foreach - {1 2} {
    set part  [lindex $random_pool [expr {int(rand() * 16)}]]
    set shift [expr {int(rand() * $table_bits)}]
    set word  [expr {$word ^ ((($part << $shift) | ($part >> ($table_bits - $shift))) & $table_mask)}]
  }
  return $word
}

proc random_word {} {
  global table_bits
  set half   [uniform_word]
  set rare   [expr {[uniform_word] & [uniform_word] & [uniform_word] & [uniform_word]}]
  set common [expr {[uniform_word] | [uniform_word] | [uniform_word] | [uniform_word]}]
  return [expr {$half | ($rare << $table_bits) | ($common << (2 * $table_bits))}]
}

# Truth table variable
proc table_variable {index} {
  global pattern_bits
  set half [expr {1 << $index}]
  set word [expr {((1 << $half) - 1) << $half}]
  for {set width [expr {2 * $half}]} {$width < $pattern_bits} {set width [expr {2 * $width}]} {
    set word [expr {$word | ($word << $width)}]
  }
  return [expr {$word & $::pattern_mask}]
}

proc leaf_id {key} {
  global leaf_ids leaf_keys leaf_values
  if {![info exists leaf_ids($key)]} {
    set id [array size leaf_ids]
    set leaf_ids($key) $id
    set leaf_keys($id) $key
    switch -glob -- $key {
      "constant 1" {set leaf_values($id) $::pattern_mask}
      "constant 0" - undriven {set leaf_values($id) 0}
      default {set leaf_values($id) [random_word]}
    }
  }
  return $leaf_ids($key)
}

# Liberty function as a procedure
proc gate_evaluator {master pin} {
  global evaluators
  set function [cell_function $master].$pin
  if {[info exists evaluators($function)]} {
    return $evaluators($function)
  }
  set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  if {$text eq ""} {
    error "no function for $master/$pin"
  }
  set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  set body [string map {! ~ * & + |} $text]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
  proc evaluate_$function $arguments "expr {($body) & \$::pattern_mask}"
  set evaluators($function) [list evaluate_$function $arguments]
  return $evaluators($function)
}

# Leaf number, or -1 behind a gate
proc net_leaf {tag net} {
  upvar #0 ${tag}_master master ${tag}_driver driver ${tag}_port port ${tag}_leaf leaf
  if {[info exists leaf($net)]} {
    return $leaf($net)
  }
  if {![info exists driver($net)]} {
    set key [expr {[info exists port($net)] ? "port $net" : "undriven"}]
  } else {
    lassign $driver($net) instance pin
    set cell $master($instance)
    if {[is_register_cell $cell]} {
      set key "register [register_key $instance] $pin"
    } elseif {[is_tie_cell $cell]} {
      set key "constant [string match TIEHI* $cell]"
    } else {
      set key ""
    }
  }
  set leaf($net) [expr {$key eq "" ? -1 : [leaf_id $key]}]
  return $leaf($net)
}

proc gate_inputs {tag instance} {
  upvar #0 ${tag}_master master ${tag}_pins pins
  set inputs {}
  foreach {pin net} $pins($instance) {
    if {![output_pin $master($instance) $pin]} {
      lappend inputs $net
    }
  }
  return $inputs
}

# Pattern word of a net
proc net_value {tag start {memo ""} {words ""}} {
  upvar #0 ${tag}_master master ${tag}_driver driver leaf_values leaf_words
  if {$memo eq ""} {
    set memo ${tag}_value
  }
  upvar #0 $memo value
  if {[info exists value($start)]} {
    return $value($start)
  }
  set stack [list $start]
  while {[llength $stack]} {
    set net [lindex $stack end]
    if {[info exists value($net)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set leaf [net_leaf $tag $net]
    if {$leaf >= 0} {
      set value($net) [expr {[dict exists $words $leaf] ? [dict get $words $leaf] : $leaf_words($leaf)}]
      set stack [lrange $stack 0 end-1]
      continue
    }

    lassign $driver($net) instance out_pin
    lassign [gate_evaluator $master($instance) $out_pin] evaluator arguments
    set inputs {}
    set waiting 0
    foreach argument $arguments {
      set input [pin_net $tag $instance $argument]
      if {[info exists value($input)]} {
        lappend inputs $value($input)
      } elseif {[info exists visiting($input)]} {
        error "combinational loop through $input"
      } else {
        lappend stack $input
        set waiting 1
      }
    }
    if {$waiting} {
      set visiting($net) 1
      continue
    }
    set value($net) [$evaluator {*}$inputs]
    set stack [lrange $stack 0 end-1]
  }
  return $value($start)
}

# Leaves of a cone, or big
proc net_support {tag start} {
  upvar #0 ${tag}_driver driver ${tag}_support support
  global exact_leaves
  if {[info exists support($start)]} {
    return $support($start)
  }
  set stack [list $start]
  while {[llength $stack]} {
    set net [lindex $stack end]
    if {[info exists support($net)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set leaf [net_leaf $tag $net]
    if {$leaf >= 0} {
      set support($net) [list $leaf]
      set stack [lrange $stack 0 end-1]
      continue
    }
    set leaves {}
    set waiting 0
    foreach input [gate_inputs $tag [lindex $driver($net) 0]] {
      if {![info exists support($input)]} {
        lappend stack $input
        set waiting 1
      } elseif {!$waiting && $leaves ne "big"} {
        if {$support($input) eq "big"} {
          set leaves big
        } else {
          lappend leaves {*}$support($input)
        }
      }
    }
    if {$waiting} {
      continue
    }
    if {$leaves ne "big"} {
      set leaves [lsort -integer -unique $leaves]
      if {[llength $leaves] > $exact_leaves} {
        set leaves big
      }
    }
    set support($net) $leaves
    set stack [lrange $stack 0 end-1]
  }
  return $support($start)
}

# Truth table over own leaves
proc net_table {tag net} {
  upvar #0 ${tag}_table table
  if {![info exists table($net)]} {
    set words {}
    set index 0
    foreach leaf [net_support $tag $net] {
      if {![string match {constant *} $::leaf_keys($leaf)]} {
        dict set words $leaf [table_variable $index]
        incr index
      }
    }
    global scratch_value
    array unset scratch_value
    set table($net) [net_value $tag $net scratch_value $words]
  }
  return $table($net)
}

# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

# Data inputs and output ports
proc end_points {tag} {
  upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_port port
  set points {}
  foreach instance [array names master] {
    set cell $master($instance)
    if {![is_register_cell $cell]} {
      continue
    }
    foreach {pin net} $pins($instance) {
      if {[output_pin $cell $pin] || $pin in {CLK rclk wclk}} {
        continue
      }
      dict set points "[register_key $instance]/$pin" $net
    }
  }
  foreach name [array names port] {
    if {$port($name) eq "output"} {
      dict set points "port/$name" $name
    }
  }
  return $points
}

# Clock source of a register
proc clock_source {tag instance} {
  upvar #0 ${tag}_master master ${tag}_driver driver ${tag}_port port
  set net [pin_net $tag $instance CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists port($net)]} {
      return "port $net"
    }
    if {![info exists driver($net)]} {
      return "undriven $net"
    }
    lassign $driver($net) source pin
    set cell $master($source)
    if {[string match ICG* $cell]} {
      return "gate [register_key $source]"
    }
    if {![is_buffer_cell $cell]} {
      return "cell $source"
    }
    set net [pin_net $tag $source A]
  }
  return "deep $net"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Nets behind new registers
proc mark_new_leaves {registers} {
  global new_master new_pins new_loads new_from_new
  array unset new_from_new
  set stack {}
  foreach register $registers {
    foreach {pin net} $new_pins($register) {
      if {[output_pin $new_master($register) $pin]} {
        set new_from_new($net) 1
        lappend stack $net
      }
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists new_loads($net)]} {
      continue
    }
    foreach load $new_loads($net) {
      lassign $load instance pin
      set cell $new_master($instance)
      if {[is_register_cell $cell]} {
        continue
      }
      foreach {out_pin out_net} $new_pins($instance) {
        if {[output_pin $cell $out_pin] && ![info exists new_from_new($out_net)]} {
          set new_from_new($out_net) 1
          lappend stack $out_net
        }
      }
    }
  }
}

# A point is changed when its patterns differ or its cone reads a new
# register. Synthesis rebuilds many cones of unchanged function, which a
# comparison by structure would take as changed.
proc compare_netlists {} {
  global new_master old_master new_from_new
  set old_points [end_points old]
  set new_points [end_points new]

  set old_registers {}
  foreach instance [array names old_master] {
    if {[is_register_cell $old_master($instance)]} {
      dict set old_registers [register_key $instance] $instance
    }
  }
  set added_registers {}
  foreach instance [array names new_master] {
    if {[is_register_cell $new_master($instance)] && ![dict exists $old_registers [register_key $instance]]} {
      lappend added_registers $instance
    }
  }
  mark_new_leaves $added_registers

  set added {}
  set changed {}
  dict for {point net} $new_points {
    if {![dict exists $old_points $point]} {
      lappend added $point
    } elseif {[info exists new_from_new($net)]} {
      lappend changed [list $point "reads a new register"]
    } elseif {[net_value new $net] != [net_value old [dict get $old_points $point]]} {
      lappend changed [list $point "differs in simulation"]
    }
  }
  set removed {}
  dict for {point net} $old_points {
    if {![dict exists $new_points $point]} {
      lappend removed $point
    }
  }
  return [dict create registers [lsort $added_registers] added [lsort $added] \
    changed [lsort -index 0 $changed] removed [lsort $removed] \
    new_points $new_points old_points $old_points old_registers $old_registers]
}

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

# Routed registers by name
proc index_database_registers {} {
  global db_master db_register
  array unset db_register
  foreach instance [array names db_master] {
    if {[is_register_cell $db_master($instance)]} {
      set db_register([register_key $instance]) $instance
    }
  }
}

# Untouched ends, routed against release
proc check_routed_netlist {diff} {
  set touched {}
  foreach point [dict get $diff added] {
    dict set touched $point 1
  }
  foreach entry [dict get $diff changed] {
    dict set touched [lindex $entry 0] 1
  }
  set routed_points [end_points db]
  set faults {}
  dict for {point net} [dict get $diff old_points] {
    if {[dict exists $touched $point] || [string match port/scan_out* $point]} {
      continue
    }
    if {![dict exists $routed_points $point]} {
      lappend faults "$point is missing from the routed netlist"
    } elseif {[net_value db [dict get $routed_points $point]] != [net_value old $net]} {
      lappend faults "$point differs between the routed netlist and the release synthesis"
    }
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Matching nets of the new cones to routed nets
# ----------------------------------------------------------------------------

# Fewest ones or zeros of a random word that is not rare
set match_least_count 64

proc popcount {word} {
  set bits [format %llb $word]
  expr {[string length $bits] - [string length [string map {1 {}} $bits]]}
}

proc is_rare {word} {
  global pattern_bits match_least_count
  set ones [popcount $word]
  expr {$ones < $match_least_count || $ones > $pattern_bits - $match_least_count}
}

# A cone with a rare net inside can hide a difference that no pattern
# reaches, so a match by random word needs both cones free of them
proc cone_has_rare {tag start} {
  upvar #0 ${tag}_driver driver ${tag}_rare rare
  if {[info exists rare($start)]} {
    return $rare($start)
  }
  set stack [list $start]
  while {[llength $stack]} {
    set net [lindex $stack end]
    if {[info exists rare($net)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[net_leaf $tag $net] >= 0} {
      set rare($net) 0
      set stack [lrange $stack 0 end-1]
      continue
    }
    set found [is_rare [net_value $tag $net]]
    set waiting 0
    foreach input [gate_inputs $tag [lindex $driver($net) 0]] {
      if {![info exists rare($input)]} {
        lappend stack $input
        set waiting 1
      } elseif {$rare($input)} {
        set found 1
      }
    }
    if {$waiting && !$found} {
      continue
    }
    set rare($net) $found
    set stack [lrange $stack 0 end-1]
  }
  return $rare($start)
}

proc value_hash {word} {
  expr {$word % 2305843009213693951}
}

# Routed nets by leaves or word
proc index_database_nets {} {
  global db_driver db_by_leaves db_by_word
  array unset db_by_leaves
  array unset db_by_word
  foreach net [array names db_driver] {
    if {[net_leaf db $net] >= 0} {
      continue
    }
    set leaves [net_support db $net]
    if {$leaves eq "big"} {
      lappend db_by_word([value_hash [net_value db $net]]) $net
    } else {
      lappend db_by_leaves($leaves) $net
    }
  }
}

# Routed net of the same function
proc function_match {net} {
  global new_from_new db_by_leaves db_by_word
  if {[info exists new_from_new($net)]} {
    return ""
  }
  set leaves [net_support new $net]
  if {$leaves eq {}} {
    return ""
  }
  if {$leaves ne "big"} {
    if {![info exists db_by_leaves($leaves)]} {
      return ""
    }
    set table [net_table new $net]
    foreach candidate $db_by_leaves($leaves) {
      if {[net_table db $candidate] == $table} {
        return $candidate
      }
    }
    return ""
  }

  set word [net_value new $net]
  if {[cone_has_rare new $net]} {
    return ""
  }
  set hash [value_hash $word]
  if {![info exists db_by_word($hash)]} {
    return ""
  }
  set leaves ""
  foreach candidate $db_by_word($hash) {
    if {[net_value db $candidate] != $word || [cone_has_rare db $candidate]} {
      continue
    }
    if {$leaves eq ""} {
      set leaves [all_leaves new $net]
    }
    if {[all_leaves db $candidate] eq $leaves} {
      return $candidate
    }
  }
  return ""
}

# Routed gate on the same nets
proc structure_match {instance out_pin inputs} {
  global new_master db_master db_loads
  set function [cell_function $new_master($instance)]
  set first [lindex $inputs 1]
  if {![info exists db_loads($first)]} {
    return ""
  }
  foreach load $db_loads($first) {
    set candidate [lindex $load 0]
    if {[cell_function $db_master($candidate)] ne $function} {
      continue
    }
    set same 1
    foreach {pin net} $inputs {
      if {[pin_net db $candidate $pin] ne $net} {
        set same 0
        break
      }
    }
    if {$same} {
      set output [pin_net db $candidate $out_pin]
      if {$output ne ""} {
        return $output
      }
    }
  }
  return ""
}

# Every leaf of a cone
proc all_leaves {tag start} {
  upvar #0 ${tag}_driver driver
  set leaves {}
  set stack [list $start]
  set seen($start) 1
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set leaf [net_leaf $tag $net]
    if {$leaf >= 0} {
      lappend leaves $leaf
      continue
    }
    foreach input [gate_inputs $tag [lindex $driver($net) 0]] {
      if {![info exists seen($input)]} {
        set seen($input) 1
        lappend stack $input
      }
    }
  }
  return [lsort -integer -unique $leaves]
}

# ----------------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------------

# The release puts a buffer behind every input port, and new logic joins
# its output rather than the port
proc port_buffer_net {port} {
  global db_loads db_master
  if {[info exists db_loads($port)]} {
    foreach load $db_loads($port) {
      set instance [lindex $load 0]
      if {[is_buffer_cell $db_master($instance)]} {
        return [pin_net db $instance Y]
      }
    }
  }
  return $port
}

# A gate is copied only when no routed net computes its output, first by
# function and then, once its inputs are resolved, by structure. Buffers
# are passed through.
proc plan_patch {nets} {
  global new_master new_pins new_driver new_port db_register db_port resolution copies
  array unset resolution
  set copies {}
  set stack $nets
  while {[llength $stack]} {
    set net [lindex $stack end]
    if {[info exists resolution($net)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }

    if {![info exists new_driver($net)]} {
      if {![info exists db_port($net)]} {
        error "net $net of the new netlist has no driver and is no port of the layout"
      }
      set resolution($net) [list net [port_buffer_net $net]]
      set stack [lrange $stack 0 end-1]
      continue
    }
    lassign $new_driver($net) instance out_pin
    set cell $new_master($instance)
    if {[is_register_cell $cell]} {
      set key [register_key $instance]
      set routed ""
      if {[info exists db_register($key)]} {
        set routed [pin_net db $db_register($key) $out_pin]
      }
      if {$routed ne ""} {
        set resolution($net) [list net $routed]
      } elseif {[info exists db_register($key)]} {
        set resolution($net) [list register $db_register($key) $out_pin]
      } else {
        set resolution($net) [list register $instance $out_pin]
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    if {![info exists expanded($net)] && ![is_tie_cell $cell]} {
      set match [function_match $net]
      if {$match ne ""} {
        set resolution($net) [list net $match]
        set stack [lrange $stack 0 end-1]
        continue
      }
    }

    set waiting 0
    set inputs {}
    foreach {pin input} $new_pins($instance) {
      if {[output_pin $cell $pin]} {
        continue
      }
      if {[info exists resolution($input)]} {
        lappend inputs $pin $resolution($input)
      } else {
        lappend stack $input
        set waiting 1
      }
    }
    set expanded($net) 1
    if {$waiting} {
      continue
    }
    set stack [lrange $stack 0 end-1]

    if {[is_buffer_cell $cell]} {
      set resolution($net) [lindex $inputs 1]
      continue
    }
    set routed {}
    foreach {pin value} $inputs {
      if {[lindex $value 0] ne "net"} {
        set routed {}
        break
      }
      lappend routed $pin [lindex $value 1]
    }
    if {[llength $routed] && ![is_tie_cell $cell]} {
      set match [structure_match $instance $out_pin $routed]
      if {$match ne ""} {
        set resolution($net) [list net $match]
        continue
      }
    }
    set resolution($net) [list copy $instance $out_pin]
    if {$instance ni $copies} {
      lappend copies $instance
    }
  }
  return $copies
}
