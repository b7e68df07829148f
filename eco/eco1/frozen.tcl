# FROZEN CELLS
# The cells of release 1.1's layout, named one a line in FILE. Repairs may buffer any net and size the
# ECO's own cells, but never size, remove or move a frozen cell.
proc read_frozen {file} {
  set channel [open $file]
  set names [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set names $name 1
  }
  close $channel
  return $names
}

proc frozen_insts {names} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# The timer's dont-touch holds every cell, and the ECO's own cells are freed again.
proc hold_frozen {names} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend free [$inst getName]
    }
  }
  set_dont_touch [get_cells *]
  if {[llength $free]} {
    unset_dont_touch [get_cells $free]
  }
  puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [llength $free]}] frozen cells held, [llength $free] free"
}

# Frozen cells are locked while repairs and legalization run, because both shift cells that are merely
# placed by a site or two to make room. Their placement status comes back afterwards.
proc lock_frozen {insts} {
  set ::frozen_statuses {}
  foreach inst $insts {
    lappend ::frozen_statuses [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

proc unlock_frozen {insts} {
  foreach inst $insts status $::frozen_statuses {
    $inst setPlacementStatus $status
  }
}
