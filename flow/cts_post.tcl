# MACRO CLOCK PINS
# Each fakeram clock pin gets a buffer of its own beside the nearest last-level buffer among those that
# its old net now drives through buffers alone, and driven from that buffer's input net. The macro so
# keeps its gate and its polarity and sees about the registers' insertion delay, and no leaf drives a far
# macro. The buffer stands at the tree and drives the way to the pin, because the registers around some
# macros are all gated, and a tree net run 80 um out to a buffer at the pin broke the 60 ps clock
# transition limit. A net takes one such buffer at most, for the same reason.
set macro_sources [dict create]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

proc cts_is_register_clock {pin} {
  set master [[$pin getInst] getMaster]
  return [expr {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]}]
}

# Last-level buffers behind a net through buffers alone.
proc cts_leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal] || ![regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
        continue
      }
      set inst [$pin getInst]
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_register 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && [cts_is_register_clock $load]} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        lappend leaves $inst
      } else {
        lappend queue $output
      }
    }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: the clock net $net_name of $inst_name is gone"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set source $net
  set best_distance inf
  set place [list $pin_x $pin_y]
  foreach leaf [cts_leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set parent [[$leaf findITerm A] getNet]
    if {$distance < $best_distance && ![dict exists $macro_sources [$parent getName]]} {
      set source $parent
      set best_distance $distance
      set place [list $x $y]
    }
  }
  dict set macro_sources [$source getName] $inst_name
  lassign $place x y
  regsub -all {[^A-Za-z0-9_]} $inst_name _ name
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_macro_$name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net

  # Some macros lie up to 60 um from the nearest ungated leaf, and one buffer then drives a wire long
  # enough to break the clock transition limit at the macro pin (74 ps at SS). Past 30 um a second
  # buffer stands in the channel in front of the pin edge.
  if {$best_distance > 30 * $micron} {
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set pin_side [expr {[$box xMin] - 4 * $micron}]
    } else {
      set pin_side [expr {[$box xMax] + 3 * $micron}]
    }
    set repeater [odb::dbInst_create $block $macro_buffer clkbuf_macro_pin_$name]
    $repeater setLocation $pin_side $pin_y
    $repeater setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clknet_macro_pin_$name]
    $pin_net setSigType CLOCK
    $pin disconnect
    [$repeater findITerm A] connect $leaf_net
    [$repeater findITerm Y] connect $pin_net
    $pin connect $pin_net
  }
  puts [format "cts: %s clk behind its own buffer on %s, %.1f um from the nearest leaf buffer" $inst_name \
    [$source getName] [expr {$best_distance / double($micron)}]]
}
global_connect

# TRUNK LAYERS
source $::env(CLOCK_TRUNK_LAYERS_TCL)

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which the constraints read only once the tree
# exists, so they are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair here runs without rebuffering. With it, one pass inserted 16,410 buffers to take the worst
# slack from -83 to -56 ps, and sizing and rebuilt logic then closed the rest. Without it, sizing and
# rebuilt logic close the same paths with about 3,600 buffers.
repair_timing_helper -skip_buffering
detailed_placement
check_placement -verbose
