# CLOCK TRUNK LAYERS
# Every clock net from a clock port to the inputs of the last buffer level is held to M6 and M7 by the
# router's net layer setting; the nets that reach register and macro clock pins keep the signal layers.
# It is sourced after the tree is built and again before each routing step, since the setting follows
# the design and not the database file.
set trunk_block [ord::get_db_block]
set trunk_nets {}
set trunk_leaves 0
set trunk_queue {}
foreach port {clk_core hclk} {
  set bterm [$trunk_block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock trunk: no net on the port $port"
  }
  lappend trunk_queue [$bterm getNet]
}
set trunk_seen [dict create]
while {[llength $trunk_queue]} {
  set trunk_queue [lassign $trunk_queue trunk_net]
  if {[dict exists $trunk_seen [$trunk_net getName]]} {
    continue
  }
  dict set trunk_seen [$trunk_net getName] 1
  set trunk_sink 0
  foreach trunk_pin [$trunk_net getITerms] {
    if {[$trunk_pin isOutputSignal]} {
      continue
    }
    set trunk_inst [$trunk_pin getInst]
    set trunk_master [[$trunk_inst getMaster] getName]
    set trunk_mterm [[$trunk_pin getMTerm] getName]
    if {[[$trunk_inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $trunk_master]} {
      set trunk_sink 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $trunk_master]} {
      set trunk_out [$trunk_inst findITerm Y]
      if {[$trunk_out getNet] ne "NULL"} {
        lappend trunk_queue [$trunk_out getNet]
      }
    } elseif {[regexp {^ICG} $trunk_master] && $trunk_mterm eq "CLK"} {
      set trunk_out [$trunk_inst findITerm GCLK]
      if {[$trunk_out getNet] ne "NULL"} {
        lappend trunk_queue [$trunk_out getNet]
      }
    }
  }
  if {$trunk_sink} {
    incr trunk_leaves
  } else {
    lappend trunk_nets [$trunk_net getName]
  }
}
if {![llength $trunk_nets]} {
  error "clock trunk: no trunk nets found"
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "clock trunk: [llength $trunk_nets] trunk nets held to M6-M7, $trunk_leaves leaf nets on signal layers"
