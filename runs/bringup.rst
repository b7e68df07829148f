Flow bring-up on a provisional top
==================================

The flow was brought up before the RTL top landed, on a provisional top that is not part of the
repository. It has the real ports of ``scilly_icic``, the twelve macros through the project's memory
wrappers, clock gates and synchronizers from the wrappers, and about 33,000 cells of stand-in logic in
two lanes. Its figures say nothing about the design. What the runs decided is the flow
itself.

Runs
----

All runs were made with ``make place`` and the check targets, with the flow of commit ``5fb975c`` and
8 flow threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 33,309 cells, 3,728 registers, SLVT 25.8% of cells, 9 s
   * - Floorplan
     - die 212.436 x 151.740 um, core 208.116 x 147.420 um, 53.8% from the netlist's area, 15 s
   * - Placement
     - 51,268 placed cells, 58.1% utilization, global placement overflow 0.0994, 34 s
   * - Placed timing at SS, functional mode
     - WNS -22.5 ps, TNS -76.5 ps, hold +15.6 ps with ideal clocks
   * - Scan
     - 3,723 flops swapped, 5 kept plain (reset synchronizer and handshake flops), 16 chains of
       240 or 241 flops on clk_core and 113 on hclk
   * - Equivalence of the placed netlist
     - passed in 29 s
   * - ``signoff run --early`` on the placed DEF
     - PARTIAL with lock, placement, constrained, exceptions and sdc all passed
   * - ``scripts/check_floorplan.py``
     - passed

Decisions
---------

- The constraints have to find every object they name. The flow's SDC wrapper makes an empty query
  an error. Its first version also stopped on the internal query behind ``[current_design]``, which
  asks with ``-quiet``, so quiet queries are let through.
- The supply check after global placement failed on every cell, because cells are not yet on their
  rows there. The check now looks at the grid as at the floorplan until cells are legal, and counts
  supply pins that are on no net.
- The flow drops ``FOOTPRINT_TCL`` before its pin placement step, so pins are placed by
  ``IO_CONSTRAINTS`` and fixed there. With every pin fixed, the flow also skips its own placement
  without pins, so the stitching hook runs a first global placement itself.
- Repair puts buffers on scan links and on scan ports, so the chain trace in the floorplan check
  passes through buffers and inverters.
- Each stage is keyed to the hashes of its inputs. Touching ``flow/pdn.tcl`` and the top's source
  redid nothing, and a changed source redid synthesis and every stage after it.

Checks seen to fail
-------------------

Each check was run once on a bad input and failed:

- ``scripts/check_floorplan.py`` on a copy of the placed DEF with a column macro turned to MX, a
  tone pin moved to the north edge and a buffer moved into a halo: 5 violations, among them
  ``orientation: u_lane0.u_column_a.u_macro is FS, not R0 or MY`` and
  ``pins: tone_data[5] is not on the west edge``. On a copy with one SI pin taken off its net it
  reported ``chains: scan_in[15] does not reach scan_out[15] through scan flops``.
- ``flow/place_checks.tcl`` on the placed database with constraints that lack the LLR output delays:
  it listed the 55 east ports and stopped the step.
- The SDC wrapper stopped the flow on a query that matched nothing, as told above.

Not checked here: routing, clock tree, hold repair and the shift-mode timing, which come after
placement.
