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
