# FIRST PLACEMENT
# The floorplan fixes every pin, so the flow skips its placement without pins; chains need places.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops]} {
  error "scan: no scan flops to stitch"
}
if {![[lindex $scan_flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# CLOCK DOMAINS
# A flop's clock is the port found by walking back from CLK through clock gates, buffers and inverters.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

# The first stage of a synchronizer takes D straight from a flop of the other clock.
proc scan_sync_first {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [expr {[scan_clock_port [$source findITerm CLK]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set core_flops {}
set bus_flops {}
foreach inst $scan_flops {
  set clock [scan_clock_port [$inst findITerm CLK]]
  set place [list $inst {*}[$inst getLocation]]
  switch $clock {
    clk_core { lappend core_flops $place }
    hclk { lappend bus_flops $place }
    default { error "scan: [$inst getName] runs on $clock" }
  }
}

# CHAIN ORDER
# clk_core flops split into vertical strips of equal count, one chain each, and hclk flops form the last
# chain. A chain climbs the west half of its strip and comes down the east half, so it starts and ends
# near the south edge, where the scan pins are.
proc scan_order {places} {
  set places [lsort -integer -index 1 $places]
  set half [expr {[llength $places] / 2}]
  set up [lsort -integer -index 2 [lrange $places 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $places $half end]]
  return [lmap place [concat $up $down] { lindex $place 0 }]
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [list clk_core [scan_order [lrange $core_flops $first $last]]]
}
lappend chains [list hclk [scan_order $bus_flops]]

# No chain may end on a synchronizer's first stage, whose output would then also reach a port.
set ordered {}
foreach entry $chains {
  lassign $entry clock flops
  for {set tries 0} {[scan_sync_first [lindex $flops end] $clock]} {incr tries} {
    if {$tries >= [llength $flops] - 1} {
      error "scan: every flop of a $clock chain is a synchronizer's first stage"
    }
    set flops [concat [list [lindex $flops end]] [lrange $flops 0 end-1]]
  }
  lappend ordered [list $clock $flops]
}
set chains $ordered

# STITCHING
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie cells and buffers that only fed the port go with it.
proc scan_free_output {block bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { $iterm getIoType }] OUTPUT]
    if {[llength $loads]} {
      return
    }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(TIE|BUF|HB)} $master]} {
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
      }
    }
  }
}

set report {}
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  scan_free_output $block $bterm
  $bterm connect $previous
  lappend report [format "chain %2d %-8s %5d flops, from %s to %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}

# SCAN ENABLE TREE
# Each run of SCAN_SE_GROUP flops along a chain takes SE from a buffer at its centre, and each chain's
# buffers hang on one stronger buffer, which scan_en drives.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set scan_en [scan_port_net $block scan_en]

proc scan_centre {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc scan_buffer {block master name input insts} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[scan_centre $insts]
  $buffer setPlacementStatus PLACED
  return $net
}

set index 0
set buffers 0
foreach entry $chains {
  lassign $entry clock flops
  set trunk [scan_buffer $block $chain_master scan_en_chain_$index $scan_en $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $::env(SCAN_SE_GROUP)} {
    set group [lrange $flops $first [expr {$first + $::env(SCAN_SE_GROUP) - 1}]]
    set leaf [scan_buffer $block $leaf_master scan_en_chain_${index}_$first $trunk $group]
    foreach inst $group {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $leaf
    }
    incr buffers
  }
  incr buffers
  incr index
}
global_connect

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $report {
  puts $line
  puts $chain_file $line
}
close $chain_file
puts "scan: [llength $scan_flops] flops in [llength $chains] chains, $buffers scan_en buffers"
