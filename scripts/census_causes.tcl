# Run with CAUSES_DB (a routed or placed database) and CAUSES_OUT (the report).
read_db $::env(CAUSES_DB)
set block [ord::get_db_block]
set report [open $::env(CAUSES_OUT) w]
puts $report "# Written by scripts/census_causes.tcl from [file tail $::env(CAUSES_DB)]"

proc causes_master {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return $name
}

proc causes_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc causes_line {report key value} {
  puts $report [format "%-58s %s" $key $value]
}

# AREA BY ORIGIN
# The origin follows the instance name that each step gives: rebufferN, load_slewN and remapN from
# repair, holdN from hold repair, inputN and outputN at the ports, clock tree buffers by their prefixes.
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [causes_master $inst]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  if {[regexp {^(rebuffer|load_slew|remap|hold|input|output)\d+$} $name -> origin]} {
  } elseif {[regexp {^(clkbuf|clkload|clknet)} $name]} {
    set origin clock_tree
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set origin register
  } elseif {[regexp {^FA} $cell]} {
    set origin full_adder
  } elseif {[regexp {^INV} $cell]} {
    set origin inverter
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set origin buffer
  } else {
    set origin logic
  }
  dict incr count $origin
  dict set area $origin [expr {([dict exists $area $origin] ? [dict get $area $origin] : 0.0) + \
    [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set total_count 0
set total_area 0.0
foreach origin [lsort [dict keys $count]] {
  causes_line $report "origin $origin" [format "%7d cells %9.1f um2" [dict get $count $origin] [dict get $area $origin]]
  incr total_count [dict get $count $origin]
  set total_area [expr {$total_area + [dict get $area $origin]}]
}
causes_line $report "origin total" [format "%7d cells %9.1f um2" $total_count $total_area]

# REPAIR INVERTERS
# Inverters that repair inserted, by size, by the wire they drive and by whether they stand in a pair.
set short 0
set paired 0
set behind_adder 0
set repair_inverters 0
foreach inst [$block getInsts] {
  if {![regexp {^(rebuffer|load_slew)\d+$} [$inst getName]] || ![regexp {^INV} [causes_master $inst]]} {
    continue
  }
  incr repair_inverters
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set box [$output getTermBBox]
  if {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) < 5000} {
    incr short
  }
  set driver [causes_driver $input]
  set pair 0
  if {$driver ne "NULL"} {
    set source [$driver getInst]
    if {[regexp {^FA} [causes_master $source]]} {
      incr behind_adder
    }
    if {[regexp {^(rebuffer|load_slew)\d+$} [$source getName]] && [regexp {^INV} [causes_master $source]]} {
      set pair 1
    }
  }
  foreach load [$output getITerms] {
    set sink [$load getInst]
    if {![$load isOutputSignal] && [regexp {^(rebuffer|load_slew)\d+$} [$sink getName]] && [regexp {^INV} [causes_master $sink]]} {
      set pair 1
    }
  }
  incr paired $pair
}
causes_line $report "repair inverters" $repair_inverters
causes_line $report "repair inverters in a pair with another" $paired
causes_line $report "repair inverters driving under 5 um of wire (HPWL)" $short
causes_line $report "repair inverters right behind a full adder" $behind_adder

# CELLS ON FULL ADDER OUTPUTS
set adders 0
set followers 0
foreach inst [$block getInsts] {
  if {![regexp {^FA} [causes_master $inst]]} {
    continue
  }
  incr adders
  foreach pin_name {CON SN} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [regexp {^(INV|BUF|HB)} [causes_master [$load getInst]]]} {
        incr followers
      }
    }
  }
}
causes_line $report "full adders" $adders
causes_line $report "inverters and buffers on full adder outputs" $followers

# HOLD BUFFERS BY ENDPOINT
# Each chain of hold buffers is followed to the pins it feeds: a scan input, a register's D, a macro
# pin, a port or other logic.
set hold_total 0
set ends [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  incr hold_total
  set driver [causes_driver [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]} {
    continue
  }
  set length 0
  set queue [list $inst]
  set kinds {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    incr length
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      lappend kinds port
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set sink [$load getInst]
      set pin_name [[$load getMTerm] getName]
      if {[regexp {^hold\d+$} [$sink getName]]} {
        lappend queue $sink
      } elseif {[[$sink getMaster] isBlock]} {
        lappend kinds macro
      } elseif {[regexp {^SDF} [causes_master $sink]]} {
        lappend kinds [expr {$pin_name eq "SI" ? "scan input" : "register $pin_name"}]
      } else {
        lappend kinds logic
      }
    }
  }
  set kind [join [lsort -unique $kinds] " and "]
  dict incr ends "$kind chains"
  dict incr ends "$kind buffers" $length
}
causes_line $report "hold buffers" $hold_total
foreach key [lsort [dict keys $ends]] {
  causes_line $report "hold, ending at $key" [dict get $ends $key]
}

# SHIFT PATHS BETWEEN CLOCK LEAVES
# Each SI is followed back through buffers to the flop that drives it, and the pair is counted by
# whether both flops hang on one clock net, with the hold buffers on the way.
set same 0
set apart 0
set same_hold 0
set apart_hold 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [causes_master $inst]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set holds 0
  set source NULL
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [causes_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^SDF} [causes_master $cell]]} {
      set source $cell
      break
    }
    if {![regexp {^(BUF|HB|INV)} [causes_master $cell]]} {
      break
    }
    if {[regexp {^hold\d+$} [$cell getName]]} {
      incr holds
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$source eq "NULL"} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet]} {
    incr same
    incr same_hold $holds
  } else {
    incr apart
    incr apart_hold $holds
  }
}
causes_line $report "shift paths within one clock leaf" $same
causes_line $report "hold buffers on shift paths within one leaf" $same_hold
causes_line $report "shift paths between clock leaves" $apart
causes_line $report "hold buffers on shift paths between leaves" $apart_hold
close $report
