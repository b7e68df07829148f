First placement of the full RTL
===============================

This is the first run of the whole flow on the RTL with every unit in it. It was made on an export of
commit ``65918d5`` with ``make place``, ``make equivalence``, ``make check-floorplan``, ``make picture``
and ``make early``, 8 flow threads and 4 for the equivalence jobs. The top's file list in the design
description names 21 of the 26 RTL files, so the run passed all 26 as ``SOURCES``. The picture is
``runs/fullrtl1/layout.png``, drawn from the placed DEF by ``flow/picture.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells at Q = 1
     - 182,129, of them 25,300 registers, 36,377 um2 with the macros
   * - Die and core
     - 313.362 x 223.830 um, core 309.042 x 219.510 um, 54.0% filled by the netlist
   * - Placed standard cells (taps aside)
     - 258,927, with 8,690 taps
   * - Placed utilization
     - 62.8%, global placement overflow 0.0992
   * - SLVT share of placed cells
     - 12.5%
   * - Placed timing at SS, functional mode, ideal clocks
     - WNS -77.6 ps, TNS -1,128.4 ps, hold +6.2 ps
   * - Scan
     - 25,295 flops swapped, 5 plain, chains of 1,675 or 1,676 flops on clk_core and 168 on hclk
   * - Run times
     - synthesis 43 s, floorplan 24 s, placement 93 s, equivalence 162 s, early sign-off 526 s

The middle band between the macro rows is 89.5 um high (46.16 to 135.66 um), and the south gap between
the lanes is 141 um wide. The worst setup paths all end in lane 1's Gram residual sum::

  u_lane1.u_gram.residual_sum_im_q[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1038.21 1115.78  -77.57 (VIOLATED)
  u_lane1.u_gram.residual_sum_im_q[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1040.78 1114.26  -73.49 (VIOLATED)

The crossings and the core reset are well inside their 1.0 ns bounds. The reset reaches the last
handshake flop (``tone_ready``) at 618 ps, and the worst crossing path has 199 ps to spare.

Sign-off's early run on the placed DEF passed sdc, constrained, exceptions and the tap rule
(``SIGNOFF PARTIAL``, 4 passed). The lock check was not applicable in the export, which has no shared
lock beside it.

Faults found and fixed
----------------------

- ``scripts/check_floorplan.py`` first reported chain 9 as broken and 1,675 flops on no chain. Repair
  had put a ``CKINVDCx16`` on a scan link, and the trace passed only buffers and plain inverters. The
  trace, and the synchronizer test in the stitching hook, now pass clock inverters too. The chains
  were whole all along.
- A single equivalence job of the RTL against the placed netlist, on an earlier build with stand-ins
  for the factor and substitution engines, ended undecided after 980 s. With paired registers it
  found registers without a partner (the RTL's arrays). The proof is now two jobs: the RTL against
  the synthesized netlist with the synthesis stages as hints (156 s), then the synthesized netlist
  against the placed one register by register with scan_en held at 0 (6 s). Both ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Floorplan and scan check
     - FAIL, 2 violations
     - PASS
   * - Equivalence
     - exit 2 after 980 s (one job, stand-in engines)
     - exit 0 and exit 0 in 162 s (two jobs, full RTL)

Checks seen to fail
-------------------

On copies of this run's layout:

- ``flow/place_checks.tcl`` on the globally placed database with lane 0's factor store turned to MX
  and unfixed, and one cell's VDD pin taken off its net, stopped the step with three failures:
  ``macro u_lane0.u_factor_store.u_macro is PLACED``, ``... is MX`` and
  ``1 supply pins are on no net``. The grid check alone passed that copy, since before legalization
  it looks at the grid and not at cells.
- ``scripts/check_floorplan.py`` on a copy of the placed DEF in which chain 7 ends on
  ``u_crossing.u_config_to_core.meta``: ``chain 7 ends on u_crossing.u_config_to_core.meta$_DFF_P_,
  the first stage of a synchronizer`` and 189 flops on no chain.

Not checked
-----------

The clock tree, hold repair, routing, the shift mode's timing and the IR drop come after placement and
were not run. Timing here has ideal clocks and estimated wires. The SRAM figures rest on the fakeram
views, which are typical only, so every timing figure is an estimate.
