# SCAN ORDER BY CLOCK LEAF
# After the tree, each chain is ordered again so that flops on one leaf net follow each other. A shift
# path between two leaves sees the skew and the aged capture derate below their common point, and at FF
# such paths took about 4,400 hold buffers, against about 100 on paths within one leaf. Each chain keeps
# its flops, its first and its last flop, so the ports, the scan_en tree and the chain report stay valid.
set block [ord::get_db_block]

proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The flop or port that feeds SI, through buffers and inverter pairs, and the cells passed on the way.
proc scan_reorder_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set passed {}
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed $inversions]
      }
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $source $passed $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend passed $source
    } elseif {[regexp {^INV} $master]} {
      lappend passed $source
      incr inversions
    } else {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  error "scan: SI of [$inst getName] is fed by no flop or scan port"
}

# CHAINS AS STITCHED
set next [dict create]
set heads [dict create]
set passed_cells {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  lassign [scan_reorder_source $inst] kind source passed inversions
  if {$inversions % 2} {
    error "scan: SI of [$inst getName] is fed through an odd count of inverters"
  }
  lappend passed_cells {*}$passed
  if {$kind eq "port"} {
    dict set heads $source $inst
  } else {
    set source_name [$source getName]
    if {[dict exists $next $source_name]} {
      error "scan: $source_name feeds two SI pins"
    }
    dict set next $source_name $inst
  }
}

set chains {}
set chained 0
foreach port [lsort -dictionary [dict keys $heads]] {
  set inst [dict get $heads $port]
  set flops [list $inst]
  while {[dict exists $next [$inst getName]]} {
    set inst [dict get $next [$inst getName]]
    lappend flops $inst
  }
  lappend chains [list $port $flops]
  incr chained [llength $flops]
}
if {$chained != $flop_count} {
  error "scan: $chained of $flop_count flops lie on chains from the scan ports"
}

# NEW ORDER
# Within a chain, leaves follow each other in the order of the mean place of their flops in the stitched
# chain, so the chain keeps its course over the die, and flops of one leaf keep their order.
proc scan_reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc scan_reorder_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[scan_reorder_leaf [lindex $flops $index]] ne [scan_reorder_leaf [lindex $flops $index-1]]} {
      incr changes
    }
  }
  return $changes
}

set before 0
set after 0
set ordered {}
foreach entry $chains {
  lassign $entry port flops
  set inner [lrange $flops 1 end-1]
  set members [dict create]
  set index 0
  foreach inst $inner {
    dict lappend members [scan_reorder_leaf $inst] [list $index $inst]
    incr index
  }
  set leaves {}
  dict for {leaf entries} $members {
    set sum 0
    foreach member $entries {
      incr sum [lindex $member 0]
    }
    lappend leaves [list $leaf [expr {double($sum) / [llength $entries]}]]
  }
  set order [list [lindex $flops 0]]
  foreach leaf [lsort -real -index 1 $leaves] {
    foreach member [dict get $members [lindex $leaf 0]] {
      lappend order [lindex $member 1]
    }
  }
  if {[llength $flops] > 1} {
    lappend order [lindex $flops end]
  }
  incr before [scan_reorder_changes $flops]
  incr after [scan_reorder_changes $order]
  lappend ordered [list $port $order]
}

# STITCHING AGAIN
foreach entry $ordered {
  lassign $entry port flops
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set previous [lindex $flops $index-1]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
}

# Buffers that only fed SI pins of the old order drive nothing now.
set removed 0
set cells [lsort -unique $passed_cells]
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    } else {
      lappend kept $inst
    }
  }
  set cells $kept
}

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
foreach entry $ordered {
  lassign $entry port flops
  puts $report "$port [llength $flops] [join [lmap inst $flops { $inst getName }] { }]"
}
close $report
puts "scan: $flop_count flops reordered in [llength $ordered] chains, leaf changes along the chains $before before and\
  $after after, $removed buffers of the old order removed"
