# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size and threshold under the same name, so D, CLK and QN keep their
# nets and the flop keeps its pairing in the equivalence check. SE joins scan_en now, SI at stitching.
# Flops with an asynchronous clear (the reset synchronizers and the handshake flops) have no scan twin
# and stay plain, as does any flop named in SCAN_PLAIN_FLOPS.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set plain_names [expr {[info exists ::env(SCAN_PLAIN_FLOPS)] ? $::env(SCAN_PLAIN_FLOPS) : {}}]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set listed [expr {[lsearch -glob $plain_names $name] >= 0}]
  if {$listed || ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    lappend plain "$name [$master getName]"
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no SDFHx${size}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped for SDFH, [llength $plain] stay plain"
set plain_file [open $::env(REPORTS_DIR)/scan_plain.txt w]
foreach entry [lsort $plain] {
  puts "scan: plain $entry"
  puts $plain_file $entry
}
close $plain_file
