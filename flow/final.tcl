# Filler cells in every free site, supply connections of every cell, and the final database, DEF and
# netlist. Run from the project root with FINAL_IN and FINAL_OUT set.
read_db $::env(FINAL_IN)
# The filler takes each threshold flavour, since a gap between two cells of one flavour needs its implant.
set fillers {}
foreach vt {R L SL} {
  foreach size {xp5 {}} {
    lappend fillers FILLER${size}_ASAP7_75t_$vt
  }
  foreach size {1 2 4 6 10} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

set out $::env(FINAL_OUT)
write_db $out/scilly_icic.odb
write_def $out/scilly_icic.def
