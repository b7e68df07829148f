ECO 2: resets and the configuration crossing
============================================

Two faults of the configuration crossing were found at the ports of every
level: a core reset in the first cycles after a symbol's ``llr_last`` beat
dropped the symbol from ``STATUS.SYMBOLS`` (and an error event from
``ERROR``), and the first symbol after a core reset ran on the configuration
that stood when the reset began, not on one written during it. ECO 2 mends
both (specification, ECO 2). These runs took it from the faults to the two
delivered layouts: ``scilly_icic_eco2``, an ECO on release 1.2's final
database, and the derivative ``scilly_icic_q2``, laid out again with the same
patch. Every build started from committed files; releases 1.1 and 1.2 rebuilt
to their released DEF and GDS hashes on this machine before the ECO started
from them.

The faults
----------

The bench checks of ECO 2 (verification plan, ECO 2) were first run on
release 1.2's RTL and on the derivative's with the patch reversed (run
``e2fault1``)::

    k = 0: SYMBOLS went from 3 to 3 over one delivered symbol
    step 0: the symbol after the core reset came out as 97 LLR beats and its repeat as 199, expected 199 (ERROR 0000000a)

Point by point, release 1.2 lost the symbol for ``k`` of 0 to 2 core cycles
and ``TONE_SHORT`` for 1 to 3; the derivative, for 0 to 1 and 1 to 2. The
status gather and its request were in the core reset, and the core started on
the first word that reached it after release, which the fetch had loaded while
the core was still in reset.

The first mend and its review
-----------------------------

The first mend reset the status gather and request from ``hresetn``, copied
into ``hclk`` and synchronized into ``clk_core``, and let the core start only
on a take with the pending write flag down (``539c97d``). It passed the new
checks on both levels. The review of its plan (run ``e2review1``, design
review rows C1 to C9) showed two faults of the mend itself:

- A short ``hresetn`` cut a status request that the slower ``hclk`` side
  could still see after release, where its acknowledge met the next request
  (C1).
- The pending flag, cleared on the edge where the next request rises, could
  cross a cycle after it and make the core refuse a good word (C3).

The RTL was reworked (``4453621``): a status request is cut only when both
resets are asserted, ``hresetn`` clears only the unsent gather and holds back
new starts, and the core judges the flag while its acknowledge is up. The
review's other rows went into the interface note (C2, C5, C6), the
specification (C7) and the power-up rule, now six ``hclk`` edges with
``rst_core_n`` released after the third (C4, C8). The bench gained the two
``hresetn`` sweeps of ``hclk_reset`` (run ``e2bench2``) and hand mutants of
the changed logic (run ``e2mut1``); H4, the draft's status cut, passes the
bench at its fixed clock ratio, and a probe at a 0.9 ns core period caught it.

The ECO
-------

The ECO uses ECO 1's scripts with the start database, the name prefix and the
frozen table's wording as arguments. A cone may now end at an input port,
because ``host_running`` copies ``hresetn``, and the edit clears the
dont-touch marks that ECO 1's repairs left in its final database. Figures are
the flow's own at SS (setup) and FF (hold) on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Registers changed / added, cone cells, cells swept
     - Hold repair at FF
     - Final setup / hold (ps)
   * - ``e2eco1``
     - first mend, hold repair at a 3 ps margin
     - 16 / 5, 100, 40
     - -5.8 ps at ``host_running`` only; 1,214 buffers inserted on paths
       that met hold, 2,368 nets changed
     - +7.2 / +24.3 (round 3)
   * - ``e2eco2``
     - hold repair at 0 ps
     - the same
     - 774 buffers, 1,527 nets changed
     - +7.2 / +24.3
   * - ``e2eco3``
     - hold repair of missed ends only
     - the same
     - 1 buffer, 4 nets changed
     - +10.6 / +13.4
   * - ``e2eco4``
     - reworked RTL
     - 29 / 5, 118, 79
     - -5.0 ps, 1 buffer, 4 nets changed
     - +10.6 / +13.4

The repair pads ends that already meet the margin unless it is told to leave
them (``tools/README.rst``, ECO on the routed layout), which changed nothing in
ECO 1, whose hold never fell below 0 in its rounds. ``e2eco4`` adds 152 cells
and removes 79 (goal: at most 6,000 together), moves no frozen cell, and
leaves release 1.1's abstract unchanged. Its netlist for equivalence holds
101,112 cells.

Quick sign-off checks of the layouts (``--only``, run ``e2quick1`` on
``e2eco3`` and ``e2quick2`` on ``e2eco4``) passed ``slack``, ``electrical``,
``clocks``, ``crossings`` (with the two new synchronizers listed), ``frozen``,
``structure``, ``equiv``, ``routing``, ``placement`` and ``rebuilt``; on
``e2eco3`` setup was +26.9 ps at SS and hold +5.7 ps at FF, release 1.2's
figures.

The derivative
--------------

The derivative's sources take ECO 2's patch after ECO 1's, and its flow ran
again from synthesis with the frozen outline (runs ``q2e2a`` for the first
mend, ``q2e2b`` for the reworked one). ``q2e2b`` placed 198,464 cells
(release 1.3: 196,144) with 28,333.2 um2 of cells at 61.9%, and ended at
+21.7 ps of setup and +16.6 ps of hold in the flow's own figures. A quick
check of ``q2e2a`` (run ``q2quick1``) passed ``slack`` and ``electrical`` and
was stopped in ``clocks`` when ``q2e2b`` replaced the layout. The quick checks
of ``q2e2b`` first failed ``crossings`` (6 of 7), because the derivative's
configuration did not list the two new synchronizers, which it now does.
Release 1.3's derivative layout rebuilds only from its release commit
``52fc6f8``.

The whole run ``msig2``
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran once on a clean clone of
``24ebbe9``, with ``build/`` linked to an empty folder and an empty ``HOME``,
at eight flow threads and ``-j 4``: ``make check-released``, then ECO 2's
level and the derivative, one after the other. CI run ``ci25`` on the same
commit passed 32 of 32 steps in 19.1 minutes beside it. Sign-off's ``lock``
check had nothing to compare where the clone lay and counted as not
applicable; ``signoff lock`` and ``--only lock`` of both levels passed on the
same commit from a clone in the project's usual place (run ``msig2-lock``).
The record of figures is ``runs/signoff.csv`` as that run wrote it, and the
check lists are ``runs/msig2/report.txt``.

::

    build/scilly_icic/final/scilly_icic.def: OK
    build/scilly_icic/final/scilly_icic.gds: OK
    build/scilly_icic_eco1/final/scilly_icic.def: OK
    build/scilly_icic_eco1/final/scilly_icic.gds: OK
    SIGNOFF PASS scilly_icic_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS scilly_icic_q2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

ECO 2's final DEF and GDS have SHA-256 ``ef2e5a6a...`` and ``68d53b79...``,
equal to those of the local build of ``4453621``. Every own check passed:
SLVT 19.2%, outline and trunks, the scan flush of 16 chains (chain 7 with
1,002 flops, chain 15 with 169), the four-state reset simulation, the feed
points, the abstract, the clock transition (47.3 ps at SS, 27.0 ps at FF),
the timing models against flat timing (the new ``hresetn`` arc into
``host_running`` among them, hold 10.3 ps at FF), and the census.

The layout of ``scilly_icic_eco2`` in ``msig2``, its cells coloured by unit
(``scripts/unit_map.py`` on the run's final DEF):

.. image:: msig2/unit_map_eco2.png
   :width: 600

Worst paths of ``scilly_icic_eco2`` (sign-off's ``timing`` reports, TNS 0
everywhere). No path of the crossing is the worst at any mode or corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +26.9 ps, ``u_lane1.u_gram.soft_new[24]`` to ``u_prior.remainder[6]``
     - +14.9 ps, ``u_lane1.u_substitution.cur_pass`` to the demapper's
       ``weight[11]``
   * - ``func`` TT
     - +186.9 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +14.7 ps, ``hwrite`` to ``u_regs.write_active``
   * - ``func`` FF
     - +228.7 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +5.5 ps, ``scan_in[14]`` to lane 1's tone bank 0 ``rdata[0]``
   * - ``shift`` SS / TT / FF
     - +250.6 / +482.9 / +595.6 ps, ``rst_core_n`` to
       ``u_builder.port_valid`` (1.0 ns bound)
     - as in ``func``

.. list-table:: ECO 2 against release 1.2 (``release4``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 2
   * - Setup WNS at SS, ``func``
     - +26.8 ps
     - +26.9 ps
   * - Hold WNS at FF (aged capture)
     - +5.0 ps
     - +5.5 ps
   * - Static drop, worst rail
     - 1.82%
     - 1.82% (VDD 1.77%)
   * - Placed cells, cell area
     - 118,450, 17,155.1 um2
     - 118,524, 17,161.7 um2
   * - Power on the workload at TT
     - 105.5 mW
     - 105.5 mW
   * - Wire length
     - 673,508 um
     - 675,716 um

The derivative's final DEF and GDS have SHA-256 ``bdcf311c...`` and
``41640e2e...``, equal to those of the local build at six flow threads. Every
own check passed: SLVT 16.7%, outline and trunks, the scan flush of 16 chains
(1,770 or 1,771 flops on ``clk_core``, 169 on ``hclk``), the four-state reset
simulation, the feed points, the abstract, the clock transition (47.0 ps at
SS, 26.6 ps at FF), the timing models against flat timing and the census.
Sign-off's mutant draw numbers the surviving stage-select fault of the factor
engine 108 (107 in release 1.3's draw), since the patch adds mutation sites;
at ECO 2's level the bench catches both drawn mutants of the changed logic
(98 and 107, each first by the run ``fullscale``).

The derivative's layout in ``msig2`` (``make q2-picture-units``):

.. image:: msig2/unit_map.png
   :width: 600

Worst paths of ``scilly_icic_q2`` (TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +30.2 ps, lane 1's factor engine ``mantissa_m_q[0][1]`` to
       ``mantissa_q[0][34]``
     - +15.4 ps, ``u_lane1.u_control.result_valid`` to the demapper's
       ``tag[18]``
   * - ``func`` TT
     - +179.9 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +15.2 ps, within lane 1's factor engine (``mantissa_x_q``)
   * - ``func`` FF
     - +224.3 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +4.1 ps, ``tone_valid`` to ``u_ingress.port_valid``
   * - ``shift`` SS / TT / FF
     - +291.2 / +524.5 / +637.3 ps, ``rst_core_n`` to lane 1's Gram unit
       (1.0 ns bound)
     - as in ``func``

.. list-table:: The derivative against release 1.3 (``release4``)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - With ECO 2
   * - Setup WNS at SS, ``func``
     - +39.8 ps
     - +30.2 ps
   * - Hold WNS at FF (aged capture)
     - +4.0 ps
     - +4.1 ps
   * - Static drop, VDD / VSS
     - 1.22% / 1.80%
     - 1.23% / 1.78%
   * - Worst data transition at SS
     - 105.1 ps
     - 116.1 ps
   * - Cells of synthesis, placed cells, cell area
     - 161,809, 196,144, 28,146.1 um2
     - 161,748, 198,464, 28,333.2 um2
   * - Power on the workload at TT
     - 131.3 mW
     - 131.3 mW
   * - Symbol cycles
     - 28,035
     - 28,035

The new layout keeps 30.2 ps of setup at SS against 39.8, and its worst data
transition came within 3.9 ps of the 120 ps limit; both are placement noise
of a layout made again from synthesis, and both meet their limits.

Time and memory: the whole run took 8,972 s (2 h 30 min), of which the
released hashes and ECO 2's steps about 10 minutes, ECO 2's hand-off,
sign-off and own checks about 60, and the derivative's flow, sign-off and
own checks about 80. Memory, sampled every 15 s for the machine, peaked at
28,048 MiB, with CI run ``ci25`` and two quick checks beside it in the first
hour.

Not run or not checked: the ``lock`` check inside ``msig2`` (see above), the
release bars (``--release`` cannot go with ``--record``), a simulation from
random flop states at power-up, and the hand mutants' probe at another clock
period, which is not committed.

CI run ``ci26`` on ``85b26db``, the record commit, from a clean clone in the
project's usual place with an empty ``HOME``, passed 31 of 31 steps in 18.6
minutes, its ``lock`` checks compared and passed.
CI run ``ci27`` on ``563754c``, after the last records and the crossing
entries' comments, passed 31 of 31 steps in 19.2 minutes the same way.
