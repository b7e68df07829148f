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

Register polarity
-----------------

Every register of the netlist is a flop with only ``QN`` (DFFHQN, then SDFH
after the scan swap), and synthesis stores the RTL register's own value in
it. An inverter after ``QN`` gives back ``Q``: 10,659 inverters are driven by
a register in the synthesized netlist of ``08a9081`` (``make census``'s
inverter table). Two runs asked whether synthesis, the equivalence check and
sign-off's RTL comparison would take registers that store the complement,
so that those inverters could go. Both ran through placement and
``make equivalence`` in build folders of their own, at 4 threads beside the
clean-checkout run ``sig9``.

- ``pol1`` allowed synthesis to store a register's complement. The netlist
  came out byte for byte that of ``08a9081`` (SHA-256 ``3be1c916...``),
  because the settings that keep each register by its RTL name already keep
  its value.
- ``pol2`` also let synthesis rebuild the logic between registers freely,
  with every register still kept. The equivalence check passed both of its
  jobs, and sign-off's RTL comparison
  (``signoff run --only rtl -D stage=place``) passed 7 of 7 items on the
  placed netlist. Yet the register record still lists all 15,152 registers
  as read at ``QN`` with the stored value inverted, so no register took the
  other polarity.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - ``08a9081`` (and ``pol1``)
     - ``pol2``
   * - Cells, taps and macros apart
     - 100,499
     - 99,150
   * - Inverters driven by a register
     - 10,659
     - 10,330
   * - All inverters of synthesis
     - 22,457
     - 22,881
   * - Placed cells, cell area
     - 107,868, 15,953.3 um2
     - 106,818, 15,858.9 um2
   * - Setup WNS at placement (SS)
     - -115.9 ps
     - -169.9 ps

So both checks accept a netlist whose logic synthesis rebuilt freely, but
synthesis gives no register the other polarity, and the inverters at ``QN``
stay. ``pol2`` saved 94 um2 at placement for 54 ps more of negative slack,
which repair after the tree would have to win back, so its settings were not
taken.

Not done
--------

- ``area5``, ``area6``, ``area7`` and ``area9`` ran at 7 threads beside other
  runs, so their figures differ from an 8-thread run by more than the change
  alone. None came near the 1,300 um2 that the kept changes saved.
- The full adder mapping is unchanged, for the reason that the
  specification's size section gives. No change of the RTL was tried to make
  registers store their complement.
