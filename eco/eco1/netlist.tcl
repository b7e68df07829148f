# The start level's netlist with the ECO's cones in it, the netlist that the ECO's layout implements. Run
# from the project root with ECO_FROZEN_NETLIST, ECO_CONES, ECO_LIBS, ECO_PREFIX and ECO_OUT set.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_FROZEN_NETLIST)
link_design scilly_icic
set block [ord::get_db_block]
set db [ord::get_db]

# EDITS
# The same cones as in the layout's edit, with the added registers as synthesis made them: plain flops on
# their sibling's gated clock, with no scan pins to join.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the netlist"
  }
  return $inst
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
    return [[[find_inst $name] findITerm $pin] getNet]
  }
  if {$kind eq "port"} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
  }
  return [new_net $name]
}

proc eco_flop {name master sibling} {
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm CLK] connect [[[find_inst $sibling] findITerm CLK] getNet]
  [$flop findITerm QN] connect [new_net $name.QN]
}

proc eco_cell {name master} {
  odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $::env(ECO_PREFIX)_$name
}

proc eco_pin {name pin reference} {
  [[find_inst $::env(ECO_PREFIX)_$name] findITerm $pin] connect [reference_net $reference]
}

proc eco_data {name reference} {
  set iterm [[find_inst $name] findITerm D]
  $iterm disconnect
  $iterm connect [reference_net $reference]
}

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

# SWEEP
# Gates that drive nothing go, until none is left, as in the layout.
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|ASYNC|ICG)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
    }
    if {$outputs && !$loaded} {
      odb::dbInst_destroy $inst
      incr removed
      set swept 1
    }
  }
}
puts "eco netlist: [llength [$block getInsts]] cells, $removed swept"
write_verilog $::env(ECO_OUT)
