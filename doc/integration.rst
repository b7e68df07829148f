Scilly-ICIC integration notes
=============================

``scilly_icic`` is placed in the chip as one hard block, 265.356 x 189.540 um,
with its own clock trees, scan chains and power mesh up to M9. The project
delivers two levels of it: ``scilly_icic_eco2``, ECO 2 on release 1.2's
layout at ``Q = 1`` (ECO 2 below), and the derivative ``scilly_icic_q2`` at
``Q = 2`` (Derivative at Q = 2). Releases 1.1 and 1.2 (``scilly_icic`` and
``scilly_icic_eco1``) are kept only as the record of their releases. They
rebuild as released, as the start of ECO 2, but are no longer delivered,
because they lack ECO 2's mend of the resets. These notes say
what the chip receives and what it must provide around the block. The
behaviour at the ports is the interface note's (Scilly-ICIC interface), and the
plan, limits and corners are the specification's. Figures come from the
signed-off run ``sig9`` of release 1.1 on commit ``08a9081`` unless a line
names another.

Views
-----

Every view is written from the final database of one build by ``make
handoff``, which ``make signoff`` runs ahead of the sign-off command, so the
views come from the layout that the run judged. ``views.txt`` lists each file
with its size, its SHA-256 and the run that made it. The LEF abstract, the two
Liberty models and the two constraint files are also committed in ``views/``,
and sign-off's ``rebuilt`` check compares them with the ones that each run
writes. The GDS, the netlist and the SPEF are not committed. Each view is written in a
session of its own, and each Liberty view with only its corner's cells loaded,
so that no view takes another corner's delays.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - ``scilly_icic.gds``
     - the final layout merged with the kit's cell layouts, as judged by sign-off
   * - ``scilly_icic.lef``
     - the abstract of the final database. M1 to M7 are blocked over the
       whole die, M8 only over the power straps, and M9 holds only the
       ``VDD`` and ``VSS`` pins
   * - ``scilly_icic.v``
     - the final netlist without taps, fill and decaps, and without supply pins
   * - ``scilly_icic_ss.spef``, ``scilly_icic_ff.spef``
     - one extraction with the kit's rules, which hold a single corner, read
       with the SS cells loaded. Both files are that extraction
   * - ``scilly_icic_func.sdc``, ``scilly_icic_shift.sdc``
     - each mode's constraints as the block read them, with propagated clocks
       and the aged slow corner's derates
   * - ``scilly_icic_ss_aged.lib``
     - timing model at SS with the aged slow derates
   * - ``scilly_icic_ff_aged.lib``
     - timing model at FF with the clock cells 9% late, for the aged-capture
       hold check

The Liberty views are written from the ``func`` constraints without the port
driving cells, because the model would otherwise count the driver into every
arc and the chip would count it once more. ``scan_en`` is left free while they
are written, so ``scan_in``, ``scan_out`` and ``scan_en`` have arcs as well.
The fakeram views are typical only, so the memories carry the specification's
macro derates at both corners. ``make check-timing-model`` times each model in
place of the block and compares every port with flat timing of the layout
(verification plan, Timing model).

Clocks
------

Both clocks enter on the south edge and each has its own tree inside the
block. Their periods, uncertainties and relation are the specification's
(Clocks, resets and modes). The port budgets of the interface note (Port
timing) count from the mean clock arrival at the block's port registers, so
the chip must deliver the launching and capturing edges of its own port
registers at the block's insertion delay below. Hold at FF had +5.7 ps in
``sig9`` with minimum port delays of 0, so any skew that the chip adds at
the ports comes out of that margin.

.. list-table::
   :header-rows: 1

   * - Clock, port registers
     - Corner
     - Mean arrival (ps)
     - Skew to the mean (ps)
     - Limit (ps)
   * - ``clk_core``, 277 registers
     - SS
     - 359.1
     - 18.9
     - 55.6
   * - ``clk_core``
     - TT
     - 247.9
     - 12.4
     - 55.6
   * - ``clk_core``
     - FF
     - 192.2
     - 9.3
     - 55.6
   * - ``hclk``, 115 registers
     - SS
     - 167.9
     - 2.8
     - 166.7
   * - ``hclk``
     - TT
     - 114.4
     - 2.8
     - 166.7
   * - ``hclk``
     - FF
     - 87.8
     - 2.8
     - 166.7

These are sign-off's ``clocks`` figures in ``sig9``, in the ``func``
mode. The ``shift`` mode reads the same arrivals.

Resets
------

The resets are the specification's (Clocks, resets and modes), and their
effect at the ports is the interface note's (Resets).

- ``rst_core_n`` may be asserted and released at any time. The block
  synchronizes the release itself, so the chip needs no synchronizer for it.
  Any pulse on the pin resets the core at once, so it must be free of
  glitches. Sign-off's ``crossings`` check found two crossings from the pin at
  its synchronizer and 662 others in ``sig9``, which the configuration
  lists with their reason and the check does not verify. The block bounds every path from the pin to
  1.0 ns and cuts its hold.
- ``hresetn`` must be released on an ``hclk`` edge, as an AHB reset is. The
  block uses it unsynchronized and it is timed as an ``hclk`` input. In ECO 2
  and the derivative an ``hclk`` register also copies it for the core's status
  gather.
- At power-up, after scan shift, and whenever both resets are asserted
  together, ``hresetn`` must be low over at least six rising ``hclk`` edges,
  and ``rst_core_n`` may be released only after the third of them.
  ``rst_core_n`` alone may still be asserted and released at any time.

Crossings
---------

The block has one crossing of its own between ``clk_core`` and ``hclk``, the
configuration and status handshake of the specification (Registers). In ECO 2
and the derivative it also brings the pending write and the copy of
``hresetn`` into ``clk_core``, each through a two-stage synchronizer. Each
direction is bounded by a ``set_max_delay`` of 1.0 ns with the clock latencies
ignored, and hold is cut. Every port but ``rst_core_n`` belongs to one clock.
The chip must not:

- declare the two clocks asynchronous with ``set_clock_groups`` or a false
  path when it times the block flat, since either removes the 1.0 ns bounds,
- drive any block input from the other clock's domain than the one listed in
  the interface note (Ports).

Port budgets and the model's missing exceptions
-----------------------------------------------

The budgets are the interface note's (Port timing). The Liberty models keep
the port delays that they leave, but not the block's exceptions with
``-through`` or ``-to``, which the model writer drops.

.. list-table::
   :header-rows: 1

   * - Exception in the block
     - In the model
     - What the chip must constrain
   * - ``set_max_delay`` 1.0 ns each way between ``clk_core`` and ``hclk``,
       hold cut
     - absent, since the paths lie inside the block
     - the same bounds when it times the block flat from netlist and SPEF
   * - ``set_max_delay`` 1.0 ns from ``rst_core_n``, latency ignored
     - a setup arc of about 520 to 545 ps to ``clk_core`` at SS, as for a
       synchronous input
     - either that setup, or the pin as an asynchronous input in its own
       constraints, as the block has it
   * - ``set_false_path -hold`` from ``rst_core_n``
     - no hold arc
     - nothing more
   * - ``set_false_path -setup`` from ``scan_en`` to ``hclk`` (flow only)
     - a setup arc from ``scan_en`` to ``hclk``
     - nothing, since ``scan_en`` is static in the functional mode

Pins
----

The signal pins lie in one group on the middle of each edge, each 0.024 by
0.084 um on its track, four tracks (0.192 um) apart. Bus bits rise from south to
north on the west and east edges and from west to east on the north and south
edges. The floorplan script writes the order and the final DEF gives the
places.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Order
   * - West
     - M4
     - 71
     - y 67.020 to 80.460
     - ``tone_valid``, ``tone_data``, ``tone_first``, ``tone_symbol``,
       ``tone_ready``
   * - North
     - M5
     - 103
     - x 122.844 to 142.428
     - ``chest_valid``, ``chest_data``, ``chest_first``, ``chest_symbol``,
       ``chest_ready``
   * - East
     - M4
     - 55
     - y 68.556 to 78.924
     - ``llr_valid``, ``llr_data``, ``llr_last``, ``llr_symbol``,
       ``llr_ready``
   * - South
     - M5
     - 125
     - x 120.732 to 144.540
     - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_core_n``, ``clk_core``,
       ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
       ``haddr``, ``hready``, ``hwdata``, ``hreadyout``, ``hresp``,
       ``hrdata``, ``irq``, ``scan_out``

Routing above the block
-----------------------

Signals inside the block use M2 to M7, and M8 and M9 carry only its power
mesh. The abstract blocks M1 to M7 over the whole die, so the chip routes no
signal across the block on those layers and meets it at its pins. On M8 only
the power straps are blocked, and M9 holds only the supply pins, so the chip
may run its own power mesh and signals on M8 and M9 between them.
``make check-abstract`` holds the abstract to this and to the pin sides and
layers of the floorplan.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with rails on M1 and M2,
straps on M5 to M8, and pins on its M9 straps. These run north to south from
y = 2.151 um to the top of the core, 1.6 um wide and 10.8 um apart within a
net. The abstract gives the same straps as pins.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - First and last x (um)
   * - ``VDD``
     - 24
     - 8.56 to 256.96
   * - ``VSS``
     - 25
     - 3.16 to 262.36

The drop analysis assumes the bump array of the specification (Floorplan):
20 ``VDD`` bumps in columns at x = 25, 75, 125, 175 and 225 um and 20 ``VSS``
bumps at x = 50 to 250 um, all in rows at y = 25, 75, 125 and 175 um from the
die origin, under 16 um pads. Each bump feeds the M9 straps of its net under
its pad, 84 feed points a rail, which ``make power-sources`` checks against
the final grid. The chip's bump array must line up with the block this way.
Another pitch, offset or pad size needs a new drop analysis.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop, ``sig9``
     - Share of the 2% limit
   * - ``VDD``
     - 1.77% (12.4 mV)
     - 89%
   * - ``VSS``
     - 1.82% (12.8 mV)
     - 91%

The analysis is static, with ideal supplies at the feed points. If the 2% is
to hold at the block's cells with the chip's bumps and package included, these
may add only 0.23% on ``VDD`` and 0.18% on ``VSS``.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. In the
``shift`` mode ``test_mode`` and ``scan_en`` are held at 1 and both clocks
shift at 100 MHz. Chains 0 to 14 shift on ``clk_core`` and chain 15 on
``hclk``, so no chain crosses clocks, and every clock gate is open. The
memories ignore their inputs while ``scan_en`` is 1. The three handshake flops
and the reset synchronizers are not in a chain.

Whether a chain inverts depends on the inverters that repair left on its path,
so the chip must take each chain's parity from the delivered netlist. The
table gives the trace of the final netlist of ``sig9`` by the scan
flush. A parity of 1 means that ``scan_out`` gives the inverse of the bit
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Parity
   * - 0, 2, 5, 7, 10, 12
     - ``clk_core``
     - 998
     - 0
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk_core``
     - 999
     - 1
   * - 15
     - ``hclk``
     - 168
     - 0

The 15,147 scan flops are all registers but the five with asynchronous reset
or set.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure at the ports
     - Limit
     - Measured
   * - Cycles between back-to-back 3,276-tone symbols (``symbol_cycles``)
     - at most 32,100
     - 27,825, bench of ``sig9``
   * - Cycles from a lone symbol's last input beat to its ``llr_last``
     - at most 32,130
     - 5,254, 5,512 and 5,594 for symbols of 256, 300 and 1,000 tones, bench
       of ``signoff2`` on ``193cc82``

ECO 1 (release 1.2)
-------------------

Release 1.2 is release 1.1 with ECO 1, the level ``scilly_icic_eco1``, which
gives the precision ``rho_e`` an exponent bit (specification, section ECO 1).
The chip receives the same block in every respect that its floorplan and
wiring see, and new timing views. Figures are from run ``sig10``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - LEF abstract, pins, outline, supply straps
     - unchanged. The ECO level's abstract equals ``views/scilly_icic.lef``
       byte for byte, and sign-off compares the two at every run
   * - Port behaviour
     - ``llr_data`` values of strong tones only, as the specification's
       section ECO 1 states. Widths, handshakes, latency and registers are
       unchanged, and a symbol still takes 27,825 cycles
   * - Liberty models and constraints
     - new files in ``views/scilly_icic_eco1/``. The models matched flat
       timing of the ECO's layout at both corners (``make check-timing-model``)
   * - GDS, netlist, SPEF
     - new, from ``make handoff-eco1`` into ``build/scilly_icic_eco1/handoff/``
   * - Clock arrivals at the port registers
     - ``clk_core`` 359.4 ps at SS (359.1), ``hclk`` 167.9 ps (167.9). The
       port register skew is 18.8 ps at SS (18.9)
   * - Power on the workload at TT
     - 105.5 mW (105.2), 59.3 mW of it in the macros (estimate)
   * - Static drop
     - at most 1.82% of a rail (1.82%), with the same assumed bumps
   * - Scan
     - the same 16 chains and ends, six of them longer (table below)

Ten flops were added to the chains, each right after a flop on its own clock
leaf. The chains that took them now read:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, 1.2 (1.1)
     - Parity, 1.2 (1.1)
   * - 3
     - 1,000 (999)
     - 0 (1)
   * - 4
     - 1,002 (999)
     - 0 (1)
   * - 5
     - 999 (998)
     - 1 (0)
   * - 8
     - 1,001 (999)
     - 1 (1)
   * - 9
     - 1,001 (999)
     - 1 (1)
   * - 10
     - 999 (998)
     - 1 (0)

The other ten chains keep their lengths and parities. The chip's test
program must take the chains of release 1.2 from its netlist, as for any
release.

ECO 2
-----

``scilly_icic_eco2`` is release 1.2 with ECO 2 (specification, ECO 2), the
level that the project delivers at ``Q = 1``. The chip receives the same block
in every respect that its floorplan and wiring see, and new timing views.
Figures are from run ``msig2`` on ``24ebbe9``.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 2 against release 1.2
   * - LEF abstract, pins, outline, supply straps
     - unchanged. The level's abstract equals ``views/scilly_icic.lef`` byte
       for byte, and sign-off compares the two at every run
   * - Port behaviour
     - around the resets only, as the interface note states (Resets): a core
       reset no longer drops a delivered symbol's count or an error event, the
       first symbol after a core reset runs on the configuration written
       during it, and both resets at power-up need ``hresetn`` low over six
       ``hclk`` edges with ``rst_core_n`` released after the third
   * - Liberty models and constraints
     - new files in ``views/scilly_icic_eco2/``, which matched flat timing of
       the layout at both corners (``make check-timing-model``)
   * - GDS, netlist, SPEF
     - new, from ``make handoff-eco2`` into ``build/scilly_icic_eco2/handoff/``
   * - Clock arrivals at the port registers
     - ``clk_core`` 359.5 ps at SS (359.4), ``hclk`` 168.0 ps (167.9). The
       port register skew is 18.8 ps at SS (18.8)
   * - Power on the workload at TT
     - 105.5 mW, 59.3 mW of it in the macros (105.5 mW)
   * - Static drop
     - VDD 1.77%, VSS 1.82% (at most 1.82%), with the same assumed bumps
   * - Scan
     - the same 16 chains and ends; the five added flops join chains
       7 (1,002 flops against 998, parity 0 as before) and 15 (169 against
       168, parity now 1)

Derivative at Q = 2
-------------------

The derivative ``scilly_icic_q2`` is a separate level for chips that want
the wider band (specification, Derivative at Q = 2), with ECO 2's crossing
since it was laid out again. A chip takes either it or ``scilly_icic_eco2``,
since the module, the LEF macro and the Liberty cell of both are named
``scilly_icic``. Its views are committed in ``views/scilly_icic_q2/`` and
written by ``make q2-handoff``, the same set that ``make handoff`` gives for
the top level. Figures come from run ``msig2`` on commit ``24ebbe9``.

What stays as in ``scilly_icic_eco2``:

- every port, its name, width, side and order, the protocols and the registers
- both clocks, their periods and uncertainties, the modes ``func`` and
  ``shift``, and the resets
- 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, inverting, 15 on
  ``clk_core`` and one on ``hclk``
- the port budgets, counted from the mean clock arrival at the port
  registers

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative against ``scilly_icic_eco2``
   * - Outline
     - die 306.936 x 219.240 um (67,292.6 um2) against 265.356 x 189.540 um
   * - Pin places
     - the same sides, order and pitch, each group moved with the middle of
       its edge: 20.84 um east on the north and south edges, 14.83 um north
       on the west and east edges (``tone_*`` at y = 81.85 to 95.29 um,
       ``llr_*`` at y = 83.39 to 93.76 um, ``chest_*`` at x = 143.68 to
       163.26 um, the south group at x = 141.56 to 165.37 um)
   * - LEF abstract
     - ``views/scilly_icic_q2/scilly_icic.lef``, with the same layers as
       release 1.2's (signal pins on M4 and M5, ``VDD`` and ``VSS`` on M9)
   * - Port values
     - every LLR value may differ, since the detector solves a band of four.
       A 3,276-tone symbol takes 28,035 cycles against 27,825, within the
       32,100 of the symbol time
   * - Size
     - 161,748 cells of synthesis, 198,464 placed cells, 28,333.2 um2 of
       cells at 62.3% utilization
   * - Clock arrival at the port registers (``func``)
     - ``clk_core`` 400.0 ps at SS, 277.3 ps at TT, 215.8 ps at FF;
       ``hclk`` 140.6, 95.4 and 72.8 ps; port register skew at most 11.1 ps
       against the limit of 55.6 ps
   * - Hold at the ports
     - +4.1 ps at FF with the aged capture, from ``tone_valid`` into the
       ingress port register, the worst hold path of the level. Skew that the
       chip adds at the ports comes out of that margin
   * - Power on the workload at TT
     - 131.3 mW, 59.5 mW of it in the macros against 105.5 mW (estimate)
   * - Static drop
     - VDD 1.23%, VSS 1.78% with the assumed bumps, which must continue
       over the whole die, including the VSS column whose pad centre lies
       6.9 um from the east edge
   * - Scan
     - 15 chains on ``clk_core`` of 1,770 or 1,771 flops and one on ``hclk``
       of 169 flops; every chain flushed on the routed netlist
   * - Timing models
     - ``scilly_icic_ss_aged.lib`` and ``scilly_icic_ff_aged.lib`` of the
       derivative, each from a session with only its corner loaded, matched
       flat timing of the layout within the derivative's own bounds on the
       explained differences (``make q2-check-timing-model``)

Not signed off or not checked
-----------------------------

- No view of any level has been read into a chip.
- The Liberty models leave out the block's exceptions, as listed under the
  port budgets, and ``test_mode`` has no arc.
- The SS and FF parasitics are one extraction, because the kit's rules hold
  one corner.
- ``scilly_icic_eco2`` runs at ``Q = 1``, the derivative at ``Q = 2``.
- Only the ``shift`` mode is constrained for scan. Capture at speed is not
  timed.
- The latency of a lone 3,276-tone symbol was not measured.
- The power-up order of the resets rests on the derivation in the
  specification (ECO 2, Waits). The four-state reset simulation runs it only in
  the order that the rule gives, and no simulation starts from random flop
  states.
- The DRC deck ran on a sample of 103 of the 513 windows.
- The memories' timing, power and drop rest on typical-only fakeram views, so
  those figures are estimates.
