# Checks after global placement. Any failure stops the flow.
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
set endpoint_file $::env(REPORTS_DIR)/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $endpoint_file
set endpoint_channel [open $endpoint_file]
set endpoint_text [string trim [read $endpoint_channel]]
close $endpoint_channel
if {$endpoint_text ne ""} {
  puts $endpoint_text
  lappend failures "endpoints without timing, listed in $endpoint_file"
}

# MACROS
# Every macro is fixed inside the core, R0 or MY, on the manufacturing grid, and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
if {![llength $boxes]} {
  lappend failures "no macros found"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is connected. Cells are not yet
# on their rows after global placement, so the grid is checked as at the floorplan until they are.
set legal [expr {[info exists ::env(PLACE_CHECKS_LEGAL)] && $::env(PLACE_CHECKS_LEGAL)}]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  set grid_check [list check_power_grid -net $net]
  if {!$legal} {
    lappend grid_check -floorplanning
  }
  if {[catch $grid_check message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "place checks: $failure"
}
if {[llength $failures]} {
  error "place checks: [llength $failures] failed"
}
puts "place checks: passed"
