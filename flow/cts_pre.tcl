# MACRO CLOCK PINS
# The tree builder would put the fakeram clock pins on a tree of their own, clocked well before the
# registers that feed them, and hold repair at their inputs would then need thousands of buffers. Their
# pins leave the clock net here and join the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no clock pin on a net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# CLOCK WIRES
# The trunks run on M6 and M7 and the leaves mostly on M4 and M5, so the tree is estimated with M5.
set_wire_rc -clock -layer M5

# CLOCK TRANSITION TARGET
# The tree is built to 45 ps against the 60 ps limit, because the trunks routed on M6 and M7 alone come
# out longer than the tree builder estimates them; one layout read up to 77 ps at SS on trunk nets. The
# constraints, read again after the tree, restore the limit.
set_max_transition -clock_path 45 [all_clocks]
