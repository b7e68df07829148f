Area recovery for release 1.1
=============================

Release 1.0 placed 150,785 cells and 18,677 um2 of standard cells from a
synthesized netlist of 100,499. These runs took each cause of that growth in
turn, judged at the clock tree stage or at global routing, and routed only
the layouts that were meant to stand. Every run starts from the synthesized
netlist of release 1.0 and runs the flow at 8 threads unless the table says
otherwise, so that its layout repeats exactly. The changes were made on top
of commit ``2ed60a3`` and landed in the commits named below.

Causes
------

``make census-causes`` on the release 1.0 database (its output for both
databases is in ``runs/area/``) and the flow logs of ``signoff6`` gave the
causes that the specification's size section lists. The lines that decided
the fixes:

.. code-block:: text

   3_3_place_gp.log  Timing-driven: repair_design delta area: 2241.996 um^2 (+14.77%)
   4_1_cts.log       Removed 4859 buffers.  Inserted 6105 buffers.  Inserted 6742 hold buffers.
   5_1_grt.log       Found 14 endpoints with hold violations.
                     final | 1236 | 1999 | 0 | +0.6% | 9.269 | 0.000 | ...soft_wdata[26]$_DFF_P_/SI
   census-causes     repair inverters in a pair with another          24024
                     repair inverters driving under 5 um of wire      21772
                     hold buffers on shift paths between leaves       4369

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change on top of the one before
     - Stage
     - Cells
     - Area, um2
     - Verdict
   * - ``area1``
     - global placement keeps none of its repair
     - clock trees
     - 140,224
     - 18,060.6
     - kept; 8,551 cells fewer than release 1.0 at this stage (148,775),
       setup slack +23.7 against +18.8 ps
   * - ``area2``
     - INVx1 barred from repair, scan chains ordered by clock leaf, hold
       margin of 3 ps at global routing
     - global routing
     - 127,497 after the tree
     - 17,660.0
     - kept but the margin: 3,416 hold buffers after the tree against 6,742.
       Global routing still padded 1,604 buffers under message RSZ-9495
       ("endpoints meet hold too narrowly for coupling") with no endpoint
       under the margin
   * - ``area3``
     - hold margin just under 0 at global routing, power recovery after it
     - routed
     - 127,514
     - 17,666.4
     - withdrawn: a lower margin loosens the 8 ps of the flow, and the power
       recovery changed no cell (the flow's own one stops with STA-0103)
   * - ``area5``
     - as ``area2``, with slack given back for area in placement and repair
       (7 threads)
     - clock trees
     - 128,353
     - 17,730.9
     - rejected, no gain
   * - ``area6``
     - as ``area2``, with a lower price of area per period (7 threads)
     - clock trees
     - 128,188
     - 17,744.2
     - rejected, no gain
   * - ``area7``
     - as ``area2``, placement density 0.72 in place of 0.66
     - clock trees
     - 127,693
     - 17,696.3
     - rejected, no gain; global routing used 19.3% of its tracks in
       ``area2``, so room for wires was never the limit
   * - ``area8``
     - delay cells freed for hold repair, global routing repairs only
       endpoints that miss the 8 ps margin
     - routed
     - 127,558
     - 17,521.4
     - kept: 2,003 hold buffers after the tree, 11 at global routing for 8
       endpoints; still 21 um2 over the goal of 17,500
   * - ``area9``
     - as ``area8``, placement not timing-driven (7 threads)
     - clock trees
     - 127,877
     - 17,557.3
     - rejected: placement slack -208 ps against -116, no gain after repair
   * - ``area10``
     - setup repair after the tree without rebuffering
     - routed
     - 117,286
     - 17,060.0
     - kept: the repair inserted 3,615 buffers where ``area8`` took 16,410,
       and closed from the same -376 ps after the tree to +20.5 ps
   * - ``b11``
     - the landed commits, flow from an empty build folder on ``002c5b6``
     - GDS
     - 117,286
     - 17,060.0
     - final DEF equal to that of ``area10`` (SHA-256 ``f94b7a49...``)

The clock tree stage of ``area8`` shows where the buffers went. The repair
started at -376 ps on 6,690 endpoints, sizing took it to -83 ps, one
rebuffering pass to -56 ps with 16,410 buffers, and rebuilt logic then to
+3.5 ps. With rebuffering left out in ``area10``, the same start reached
-14.0 ps after its first buffer row (2,599 buffers) and closed at +20.5 ps.

.. code-block:: text

   area8   2b | 789 | 60148 | 16410 | 0 | 170 | +3.9% |  -56.212 | -6158.1 | 446
   area10  2b | 582 | 46143 |  2599 | 0 | 387 | +1.1% |  -14.005 | -2369.4 | 310

Timing of ``area10`` in the flow's final report: setup +16.9 ps at SS, hold
+11.4 ps; the ECO rounds read +17.0 ps setup at SS and +5.3 ps hold at FF and
changed no net. Sign-off's slack and electrical checks on that database
(``signoff run --only slack,electrical,clocks``, run ``area10-slack``) passed
48 of 48 and 13 of 13 items.

Not done
--------

- ``area5``, ``area6``, ``area7`` and ``area9`` ran at 7 threads beside other
  runs, so their figures differ from an 8-thread run by more than the change
  alone. None came near the 1,300 um2 that the kept changes saved.
- The 10,450 inverters at ``QN`` and the full adder mapping are unchanged;
  the specification's size section gives the reasons.
