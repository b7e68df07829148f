# Run from the project root with ECO_BASE (the frozen final database), ECO_CONES (from cones.py),
# ECO_CHAINS_IN and ECO_CHAINS_OUT (scan chain reports), ECO_CORNER (slow), ECO_DIR and ECO_PREFIX (the
# start of every new cell and net name) set.
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dir $::env(ECO_DIR)

# ROUTING SETTINGS
# As in the frozen flow's routing steps, with the incremental global routing opened before any edit.
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_pre.tcl

# BASE CELLS
# Every cell of the frozen layout but fill keeps its place. The list goes to the repair rounds, which
# leave these cells alone.
# A start layout from an earlier ECO keeps that ECO's dont-touch marks, which would stop the edits; the
# repairs below hold the frozen cells again.
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getPlacementStatus]
  $inst setDoNotTouch 0
}
proc signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [signature $net]
  }
}
global_route -start_incremental
set base_file [open $dir/base_cells.txt w]
puts $base_file [join [lsort [dict keys $base_cells]] \n]
close $base_file
set start_cells [dict size $base_cells]

# NAMES
# Names from the netlist come with plain brackets, and the database keeps them escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set plain $::env(ECO_PREFIX)_[regsub -all {[^A-Za-z0-9_]} $name _]
  set net [$block findNet $plain]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $plain]
  }
  return $net
}

proc reference_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "register"} {
    return [pin_net [find_inst $name] $pin]
  }
  if {$kind eq "port"} {
    return [port_net $name]
  }
  return [new_net $name]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name with a net"
  }
  return [$bterm getNet]
}

# ADDED REGISTERS
# Each becomes the scan flop of its size and threshold, clocked from the leaf net of a frozen register
# on the same clock gate, with SE on that register's scan enable net.
set added {}
proc eco_flop {name master sibling} {
  global block db added
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "eco: no scan twin for $master of $name"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  set frozen [find_inst $sibling]
  [$flop findITerm CLK] connect [pin_net $frozen CLK]
  [$flop findITerm SE] connect [pin_net $frozen SE]
  [$flop findITerm QN] connect [new_net $name.QN]
  lappend added [list $flop $frozen]
}

# CONE CELLS
set cone_cells 0
proc eco_cell {name master} {
  global block db cone_cells
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $block $cell $::env(ECO_PREFIX)_$name
  incr cone_cells
}

proc eco_pin {name pin reference} {
  [[find_inst $::env(ECO_PREFIX)_$name] findITerm $pin] connect [reference_net $reference]
}

# DATA PINS
# A changed register leaves its old data net, which the sweep below then removes with its cone.
set rewired 0
proc eco_data {name reference} {
  global rewired
  set iterm [[find_inst $name] findITerm D]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [reference_net $reference]
  incr rewired
}

# DEAD CELLS
# A cell whose outputs drive nothing is removed after the edits, over and over, until none is left.
# Registers, macros, clock gates and taps never are, and the frozen layout has no such cell to begin with.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ASYNC|ICG|TAPCELL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

foreach inst [$block getInsts] {
  if {[dead $inst] && [dict exists $base_cells [$inst getName]]} {
    error "eco: [$inst getName] of the frozen layout drove nothing before the edits"
  }
}

# The added registers' outputs are read as register outputs, so they are named before the cones.
set cones [open $::env(ECO_CONES)]
set lines [split [read $cones] \n]
close $cones
foreach line $lines {
  if {[lindex $line 0] eq "eco_flop"} {
    eval $line
  }
}
foreach line $lines {
  if {$line ne "" && [lindex $line 0] ne "eco_flop"} {
    eval $line
  }
}
puts "eco: [llength $added] registers added, $cone_cells cone cells, $rewired data pins connected"

# SWEEP
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {[dead $inst]} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set swept 1
    }
  }
}
set removed_file [open $dir/removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "eco: [llength $removed] cells swept"

# SCAN STITCHING
# An added flop goes into its sibling's chain right after a flop on the same clock leaf whose output feeds
# the next SI, so each chain keeps its ends and grows by one.
proc scan_next {flop} {
  set loads {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set stitched {}
foreach entry $added {
  lassign $entry flop frozen
  set leaf [pin_net $frozen CLK]
  set leader NULL
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $flop && [regexp {^SDFH} [[$inst getMaster] getName]] && [llength [scan_next $inst]] == 1} {
      set leader $inst
      break
    }
  }
  if {$leader eq "NULL"} {
    error "eco: no flop on the leaf of [$flop getName] to follow in a chain"
  }
  set next [lindex [scan_next $leader] 0]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$leader findITerm QN] getNet]
  lappend stitched $flop
  puts "eco: scan [$leader getName] -> [$flop getName] -> [[$next getInst] getName]"
}

# CHAIN REPORT
# The frozen report with each chain that took a flop one longer. A chain is found by walking back from
# its last flop through the SI pins.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffers, inverters and hold cells on the shift path are passed through.
proc chain_of {inst} {
  set steps 0
  set first $inst
  set net [[$inst findITerm SI] getNet]
  while {$steps < 20000} {
    incr steps
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$first getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      set first $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$first getName]
    }
  }
  error "eco: a scan chain runs past 20000 steps"
}

set grown [dict create]
foreach flop $stitched {
  set first [chain_of $flop]
  dict incr grown $first
}
set report_in [open $::env(ECO_CHAINS_IN)]
set report_out [open $::env(ECO_CHAINS_OUT) w]
foreach line [split [string trimright [read $report_in] \n] \n] {
  if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops, from (\S+) to (\S+)$} $line -> number clock count first last]} {
    error "eco: unread chain report line: $line"
  }
  if {[dict exists $grown $first]} {
    set count [expr {$count + [dict get $grown $first]}]
    dict unset grown $first
  }
  puts $report_out [format "chain %2d %-8s %5d flops, from %s to %s" $number $clock $count $first $last]
}
close $report_in
close $report_out
if {[dict size $grown]} {
  error "eco: chains that start at [dict keys $grown] are not in the report"
}

# PLACEMENT
# A new cell starts at the mean of the placed cells it connects to, repeated so that a cell inside a cone
# follows its neighbours. Legalization then moves only new cells, with every frozen cell locked.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set placed [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && ([dict exists $base_cells [$cell getName]] || [dict exists $placed $cell])} {
          lassign [$cell getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setPlacementStatus PLACED
}
source eco/eco1/frozen.tcl
set frozen_insts [frozen_insts $base_cells]
lock_frozen $frozen_insts
detailed_placement -max_displacement {60 20}
check_placement

# REPAIR ON ESTIMATES
# The cones come from synthesis unrepaired, so they get their first setup and slew repair here on placement
# estimates at SS, where the repair may still rebuild logic, before any of their nets is routed.
set eco_parasitics placement
source eco/eco1/corner.tcl
hold_frozen $base_cells
puts [format "eco: placed wns_ps %.1f slew_violations %d" [worst_slack -max] [sta::max_slew_violation_count]]
repair_design
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_IN_PLACE_ARGS)
detailed_placement -max_displacement {60 20}
check_placement
unlock_frozen $frozen_insts
puts [format "eco: repaired wns_ps %.1f slew_violations %d" [worst_slack -max] [sta::max_slew_violation_count]]
global_connect

# ROUTING
# Nets whose pins changed or moved lose their wires and are routed again. Removed nets are gone already.
set changed 0
set created 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name]} {
    incr created
  } elseif {[dict get $before $name] ne [signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $created nets created, $changed nets changed"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0 -output_drc $dir/route_drc.rpt

# FIGURES
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    incr added_cells
  }
}
set kept [expr {$start_cells - [llength $removed]}]
puts "eco: frozen cells $start_cells, kept $kept, removed [llength $removed], added $added_cells"
write_db $dir/edit.odb
