Design review
=============

The plan was reviewed before design work, and again later on a second reading
of the plan against the requirements. Each case below was worked through the
plan step by step. The table keeps the failing case, its severity, the fix or
the reason for none, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The pass 2 back substitution of a window waited for the lane's next window, so the last two windows of a lone symbol never left the block.
     - The pass 2 backward sweep starts when its pass 2 sweep ends, whether or not another window has arrived.
     - bench run ``isolated``
   * - R2
     - high
     - Overlap tones go to both lanes, but the busy lane freed its first column slots only 34 slots into its pass 2 sweep, so a symbol took about 32,000 of 32,130 cycles.
     - Pass 1 sweeps up and pass 2 down, and the column store's address map reverses on alternate windows, so slots free in the order that the next window fills them.
     - bench run ``workload`` (``symbol_cycles``)
   * - R3
     - high
     - A core reset alone at tone 1,500 of the FFT stream and 800 of the estimates left the streams offset, and the block hung.
     - Symbols are closed by the tone count. Streams carry ``_first`` and a symbol number; after a core reset each discards to its next ``_first``, and a window starts only on matching numbers.
     - bench runs ``core_reset`` and ``framing``
   * - R4
     - high
     - Registers behind a closed clock gate never saw their synchronous reset, so ``irq`` was unknown after power-up.
     - Every clock gate's enable is ORed with its domain's reset.
     - four-state reset simulation; bench run ``hclk_reset``
   * - R5
     - high
     - The register port stayed in reset two cycles after AHB had released it, and the ready outputs stayed high for a cycle after ``rst_core_n`` fell.
     - ``hresetn`` is used as delivered. The three handshake flops are cleared asynchronously by the synchronized core reset.
     - bench runs ``hclk_reset`` and ``core_reset``
   * - R6
     - medium
     - A modulation change between back-to-back symbols was applied inside the earlier symbol's last windows.
     - A configuration snapshot is taken at each symbol's first beat and carried with its windows.
     - bench run ``config_change``
   * - R7
     - medium
     - South-row macros facing north needed R270 and did not fit.
     - Every macro is R0 or MY; each lane's tone banks face each other across a channel and its soft store faces a second one.
     - floorplan check in CI; placed layout picture
   * - R8
     - medium
     - The Gram unit did not fit the 20 um channel between its column pair.
     - Only the read registers and hold buffers stay in the channel. The Gram arithmetic sits below the pair, behind one more register.
     - placed density map and placed timing

Second review
-------------

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With 936 tones the last window, moved back to end on the last tone, overlapped two earlier ones. A tone then belonged to two windows of one lane and the stream and the lane waited on each other.
     - Every window stays on the 224-tone grid and the last one is filled past tone ``N-1`` with generated zero beats, so no tone lies in more than two windows.
     - bench run ``carrier_widths``; model test of the window list
   * - S2
     - high
     - The symbol number wraps from 13 to 0. A core reset across the wrap made a plain comparison discard the wrong stream, and the streams then paired one symbol apart without an error.
     - Numbers are compared only at ``_first`` on both streams, and order is the sign of their 4-bit difference.
     - bench run ``core_reset`` (reset across the wrap)
   * - S3
     - high
     - The first symbol after a core reset could be taken before the configuration fetch had arrived, so it was framed with an unknown tone count.
     - ``tone_ready`` and ``chest_ready`` stay low after a core reset until the configuration has arrived in ``clk_core``.
     - bench run ``core_reset`` (beat waiting at release)
   * - S4
     - medium
     - No check held clock nets to the 60 ps transition limit, since the locked limits carry only the 120 ps data limit.
     - The constraints set 60 ps on every clock path with ``set_max_transition -clock_path``. Sign-off's ``electrical`` check judges 120 ps only, so the project's own clock transition check times the final database at SS (aged) and FF (aged capture) in both modes and fails on any clock pin over 60 ps (row F2).
     - ``make check-clock-transition`` in ``signoff5``: worst clock pin 46.8 ps at SS and 27.0 ps at FF in both modes, none over 60 ps
   * - S5
     - medium
     - Registering every input broke the LLR and AHB handshakes: a beat was sent twice, or a read returned old data.
     - ``llr_ready`` and the AHB address phase feed next-state logic directly, within the port budgets.
     - bench runs ``backpressure`` and ``hclk_reset``

The budgets were recomputed with no fault found: the outline (52.5% at
230 x 165 um), the port budgets, hold at the ports and memory inputs at FF,
the pivot loop, pins per edge, and the clock spine's slew and IR drop.

Review of the first full pass
-----------------------------

The repository was read again after the first full pass to GDS (records,
sign-off configuration, constraints and flow). No flow was run for that
reading.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Sign-off's RTL comparison read 68 next states in the substitution units
       as different (``tail_negative`` and ``xe``) and found the demapper's
       ``remainder[*][0]`` only in the RTL. The configuration listed the
       substitution registers as retimed, although no step moved them.
     - Traced on small cases: sign-off's RTL reading names the elements of a
       one-bit unpacked array that is copied whole (``late_negative <=
       tail_negative``) in the reverse order, so ``tail_negative[0]`` of the
       RTL was paired with element 1 of the layout, while synthesis keeps
       element ``n`` as ``[n]``. The two flags are now packed vectors, whose
       bit names both readings share. The remainder's bit 0 could never reach
       an output, because every threshold is even, so synthesis removed it;
       the remainder is now held halved. The retimed listing is gone. A proof
       of the new RTL against the synthesized netlist of the old one ended
       undecided, because the remainder's encoding changed, so the unchanged
       function rests on the benches and on the proofs of the new netlist.
     - unit benches ``demapper`` and ``substitution`` and the top bench,
       unchanged; the equivalence job on the new netlist; sign-off's ``rtl``
       check in ``signoff4`` (every register paired and proved, 1,950 of
       46,763 points on random runs)
   * - F2
     - high
     - Nothing measured the 60 ps clock transition at SS or FF. The records showed clock pin transitions at TT only, and sign-off's ``electrical`` check judges 120 ps.
     - A check of the project's own times the final database with its extracted parasitics, one session for each corner and mode (SS with the aged derates, FF with the aged capture, ``func`` and ``shift``), traces each clock from its port and reports the worst trunk and leaf transition and the pins over 60 ps. It fails on any pin over the limit and on a session that could not be timed, and fails as it should with the limit at 20 ps, with the ``clk_core`` root buffer downsized to BUFx2, and without the SPEF.
     - ``make check-clock-transition`` and ``make test-clock-transition``; row S4
   * - F3
     - medium
     - ``make signoff`` had never run as one target, so the figures of the README came from runs pieced together from several commits.
     - ``make signoff`` runs the flow from an empty build folder, the whole sign-off and every check of the project's own, and builds the hand-off views from the same final database.
     - ``signoff4`` (FAIL on ``lock`` only) and ``signoff5``, SIGNOFF PASS with every own check passing
   * - F4
     - low
     - The outline became a locked goal, ``die_area_um2`` at most 50,296 um2,
       which the project's limits did not yet carry, so the lock comparison
       failed.
     - The limits carry the goal. The frozen die is 50,295.6 um2.
     - sign-off's ``lock`` check

Review of the signed-off design
-------------------------------

The records, the sign-off configuration and the Makefile were read again
after ``signoff5``, with the mutant draw of a whole run.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The mutants met the bars exactly (26 of 30) with six survivors that no
       document listed. Two of them showed that no run judged the flow
       control between the units: ``can_send`` stuck at 1 in the band builder
       and ``~sub_delivered`` stuck at 0 in lane 1's substitution grant.
     - The workload run fails above 32,100 cycles a symbol, ``stalls`` and
       ``backpressure`` check how far one input stream can lead the other,
       and the new run ``lane_start`` makes a one-window symbol lane 1's first
       window. The three survivors left are argued in the verification plan
       (one equivalent, two read registers whose held word reaches no port).
     - ``sig-mutants-r`` on ``ca82c84``, ``signoff6`` and ``release1``: 27 of
       30 and 20 of 20
   * - G2
     - medium
     - No view was committed, so sign-off's ``rebuilt`` check had nothing to
       judge, and nothing showed that a checkout rebuilds the views that were
       handed off.
     - The LEF abstract, both Liberty models and both constraint files are
       committed in ``views/`` with the project's own first line in place of
       the tool stamp, ``make signoff`` writes the views before the sign-off
       command, and ``[[rebuilt]]`` lists each of the five.
     - sign-off's ``rebuilt`` check, 5 of 5 in ``signoff6`` and ``release1``
       on the release commit ``8bd1482``
   * - G3
     - low
     - The content stamps of the cts, grt and route stages listed the clock
       trunk hook by its absolute path, so a checkout in another folder redid
       those stages although no content had changed.
     - The stamps name the hook by its path in the project.
     - ``make final`` from a second checkout in another folder, on the build of
       ``signoff6``, ran no stage (release record)

Review of release 1.0 for area
------------------------------

Release 1.0 grew from 100,499 synthesized cells to 150,785 placed. These rows
trace each part of that growth to the step that caused it, with the counts of
``make census-causes`` on the release 1.0 database and on the layout of run
``area10``, whose flow settings release 1.1 uses.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The timing-driven passes of global placement kept what their repair
       inserted on a rough placement, and the setup repair after the clock
       tree buffered whole nets again. Of 29,193 repair inverters, 24,024
       stood in pairs and 21,772 drove under 5 um of wire. In run ``area8``,
       which already kept none of the placement's repair, one rebuffering
       pass after the tree still inserted 16,410 buffers to move the worst
       slack from -83 to -56 ps, and sizing and rebuilt logic closed the rest.
     - Global placement keeps none of its repair (``GPL_KEEP_OVERFLOW`` 0),
       INVx1 is barred from repair so that a repeater is one cell, and the
       setup repair after the tree runs without rebuffering. 3,470 repair
       buffers and 6,950 slew buffers remain, and 999 repair inverters in
       pairs.
     - runs ``area1`` (placement alone: 148,775 to 140,224 cells after the
       tree), ``area2`` and ``area10`` (117,286 routed cells), and the census
       of the release 1.1 run ``sig9`` (117,286)
   * - H2
     - medium
     - 8,741 hold buffers. Of these, 4,369 sat on shift paths between flops
       on different clock leaves (102 on the 6,322 paths within one leaf),
       since the chains were stitched by place before the tree existed. At
       global routing the router padded endpoints that met the 8 ps margin,
       1,999 buffers for 14 endpoints under it whose worst slack did not
       move. 2,164 more stood at macro inputs, built from BUFx2.
     - Each chain is ordered again after the tree so that flops of one leaf
       follow each other (leaf changes 8,809 to 1,734), keeping its flops and
       ends. Global routing repairs only endpoints that miss the margin. The
       delay cells HB1xp67 to HB4xp67 are freed for hold repair. 2,151 hold
       buffers remain, 313 of them on shift paths between leaves and 414 at
       macro inputs.
     - runs ``area2`` (scan order), ``area8`` (hold at global routing: 11
       buffers for 8 endpoints) and ``area10``; hold slack of the release 1.1
       run ``sig9``: +5.7 ps at FF and +12.2 ps at SS, with 2,151 hold
       buffers
   * - H3
     - medium
     - ASAP7 has one full adder, FAx1, whose outputs rise in 110 ps into
       2.9 fF at SS against the 120 ps limit. Repair isolated them with
       INVx1 pairs: 17,610 inverters and buffers sat on the outputs of 10,851
       adders, 8,626 of them repair inverters with a second one behind.
     - Repair takes one buffer in place of a pair, and no rebuffering pass
       runs after the tree. The mapping stays: no larger adder cell exists,
       and a majority gate with two XOR gates costs 0.45 um2 against 0.20 um2
       for FAx1 and 0.07 um2 for its buffer. 5,328 cells follow 10,496
       adders, most of them the inverters of synthesis.
     - run ``area10`` and the census of the release 1.1 run ``sig9``
   * - H4
     - low
     - The merged GDS carried the time of its writing in 281 date records,
       so two builds of one database gave two SHA-256 values.
     - ``flow/gds_fixed_date.py`` sets every date record of the merged GDS to
       zero where ``make final`` writes it.
     - the GDS of the release 1.1 run ``sig9`` equals that of run ``b11``
       from the same database byte for byte (SHA-256 ``e0614f7a...``),
       built hours apart on two machines

Review of ECO 1
---------------

The plan of ECO 1 (format, changed cones, added registers, scan, clock sinks
and the timing of the copied paths) was reviewed against the requirements
alone before the ECO level was signed off. The draft it reviewed copied only
the cones of the overflow flag, remainder, dividend and LLR registers.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - The copied remainder cone holds the divider's whole iteration, while
       release 1.1's iteration logic still drove the quotient bits, so each
       lane had two iteration datapaths (1,922 cells copied, 494 removed) and
       the dividend and remainder flops drove both.
     - The quotient bits' cones, whose function is unchanged, are copied
       too. The old iteration then drives nothing and is swept: 1,441 cells
       removed in place of 494, and 95 um2 added in place of 220.
     - runs ``eco1c`` and ``eco1d``
   * - E2
     - medium
     - No test reached ``rho_e`` above 1,024, so a bench that kept release
       1.1's expected LLRs would pass neither format's check, and the new
       path would go unexercised.
     - The model has both formats. The ECO's bench patch adds the run
       ``strong`` (1,837 of 1,872 tones above 1,024) and checks ``workload``
       and ``widths`` against the ECO's expected LLRs. Sixteen hand mutants
       of the new logic were run. Of the three that survive, one needs a
       ``rho_e`` of 65,536, which no input reaches (the specification's
       derivation, ECO 1, Largest precision: at most 65,535, from an exact
       quotient), so the mantissa's saturation at ``e = 1`` stays the one
       uncovered branch of the divider. The other two need internal LLRs of
       2^21 units and more, which full-scale means at ``NOISE`` 16 reach:
       the case ``fullscale`` forms 340 of them and catches both faults
       (runs ``fs-mut-rounding`` and ``fs-mut-saturation``).
     - run ``strong`` (fails on release 1.1's RTL with 1,836 of 1,872 beats
       wrong, run ``strong-r11``), run ``fullscale``, the ECO's mutants and
       coverage
   * - E3
     - low
     - A quotient from 65,535.5 up to 65,536 rounds into bit 16 at ``e = 0``
       and saturates to 1,023.98, although ``e = 1, m = 1,024`` is exact.
     - None in the logic. The rule is release 1.1's, is stated in the
       specification, and the model follows it, so the error stays under
       one LSB of frac 6 at that one point.
     - the model's bit-exact cases
   * - E4
     - low
     - Ten remainder bits and ten dividend bits a lane load 0 for both
       values of ``e``, so their next state does not change, although the
       draft listed them as changed.
     - The specification lists the 122 registers a lane whose next state
       changes. The layout copies the other remainder, dividend and quotient
       bits too, for E1.
     - sign-off's ``equiv`` on the ECO's netlist (release 1.1's synthesized
       netlist with the copied cones, ``make eco1-netlist``) against the
       ECO's RTL, and sign-off's ``rtl`` check of the final layout against
       the same RTL. Since ``0ed302f`` no check compares with the
       resynthesis itself, which left 147 registers undecided (run
       ``sig10``)
   * - E5
     - low
     - Ten inverting scan flops in six chains change the length of each and
       the parity of the chains that take an odd number, so a test protocol
       built from release 1.1's chains fails.
     - The edit writes the level's chain report from release 1.1's with each
       chain's new length, and the scan flush runs on the ECO's final
       netlist with the lengths and parities traced there. The integration
       notes give the new lengths.
     - ``make scan-flush`` of the ECO level
   * - E6
     - low
     - The range was sized from pass 1 alone, while the port LLRs come from
       pass 2.
     - The model's largest ``rho_e`` with no limit counts both passes:
       20,164 on the test channels and 23,767 in the case ``strong``, both
       under 65,535.
     - run ``prec1``, case ``strong``

Concerns that were worked through and found not to be faults: the shift of
``N`` by 6 is exact because its 14 low bits are zero, a zero divisor sets
``e`` and saturates, the exponent registers hold long enough for tones 7
cycles apart, the added flops need no reset because the mantissa bits beside
them have none, and the sinks join leaf nets only, so the trunks stay on M6
and M7.

Review of the derivative at Q = 2
---------------------------------

The plan of the derivative was reviewed twice against the requirements. The
first review read the plan's section on the derivative (rows D1 and D2). The
second read only the requirements and the specification's section "Derivative
at Q = 2" before the derivative's RTL was frozen (rows Q1 to Q5), and worked
its cases through with a floating-point model of its own that quantizes one
format at a time and reports the mean square error of the equalized symbols.
Row Q6 comes from the derivative's first whole sign-off run.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - The derivative kept every target of the top level but had a cell
       bound of 150,000 against the top level's 100,000, which read as a
       relaxed target.
     - The size is the one figure that the requirements scale with ``Q``, so
       the derivative's planned size and bound are its own. Every other
       target stays.
     - the derivative's first synthesis, counted by unit against the plan
       (specification, Derivative at Q = 2, Floorplan and size)
   * - D2
     - low
     - A tone in a deep fade beside a unit-mean tone at 32 dB gives
       ``|L| = 15.2``, which both levels' formats clip near 4, so the faded
       tone's mean is wrong by about 11 while its variance stays small.
     - The model counts the largest ``|L|`` and the clipped codes on every
       run kind at both ``Q``. ``L`` clips only beside deep fades (up to
       33.6 at ``Q = 1`` and 28.6 at ``Q = 2``). No 9-bit format covers that
       range without losing the tables, and an erasure of the tone did worse
       than the saturation, so the saturation stays.
     - runs ``d2count2`` and ``d2count3``, the bench case ``deep_fade``
   * - Q1
     - high
     - ``L`` at 9 bits, frac 6, has a step of 0.0156 against a typical
       ``|L|`` of about 0.02. The review's model lost 0.48 of the 0.80 dB
       that ``Q = 2`` gains in mean square error, and proposed a shared
       exponent for each ``L`` pair.
     - None in the format. The bit error rate after pass 2, which the
       requirements judge, is within 1.1% of the float model at every point
       of the Doppler and band tables and below ``Q = 1`` everywhere. Pass 1
       alone does lose: 12% above float on the Doppler channel at 32 dB. A
       finer ``L`` (frac 7) clips on the band table. The shared exponent
       was not modelled.
     - runs ``q2fmt2`` and ``q2fmt4`` (model note, Formats at Q = 2)
   * - Q2
     - medium
     - ``L`` beyond its range at a tone 30 dB or 40 dB down beside a 0 dB
       tone (``L = -10.4 - 3.2j``), inherited from ``Q = 1``.
     - As D2.
     - as D2
   * - Q3
     - medium
     - The expected drop of about 1.9% assumed that the outline grows with
       the logic. With the macros fixed it grows by about 1.12 while the
       logic grows by 1.3, so the power density over the logic rises and
       the drop may reach 2.0 to 2.1%.
     - The plan's figure is withdrawn. The drop is measured on the
       derivative's layout with the same assumed bumps, and a miss is listed
       with its figure.
     - the derivative's ``ir`` check: 2.55% of VSS in run ``q2sig1``, where the
       feed points left out the VSS bump column at the east edge, and 1.81%
       with it fed (run ``q2ir2``)
   * - Q4
     - low
     - Pass 2 was said to lead by ``2Q`` slots plus the demapper's latency,
       which leaves out the soft-symbol unit and the soft store's write and
       read, so a read could take the entry of the window before.
     - Lane control holds each pass 2 feed until the soft store has been
       written for its step, so the lead is an interlock and not a count.
       The specification now says so.
     - every bench run compares each pass 2 LLR with the model, at ``Q = 2``
       too
   * - Q5
     - low
     - The size basis was not related to the requirements' first estimate
       of about 50,000 placed instances.
     - None in the design. The specification's size section gives the
       measured ``Q = 1`` size that replaced the estimate, and the
       derivative's count by unit against it.
     - the derivative's first synthesis and placement
   * - Q6
     - high
     - Sign-off's comparison of the layout with the RTL left 3,838 of 21,502
       next states unproved (run ``q2sig1``): 5,220 registers in
       multi-dimensional unpacked arrays had no partner, because the RTL
       reading and synthesis name their bits differently, and 554 factor
       engine operands loaded through ``unique case`` differed in states
       with two stages set, which the RTL leaves open.
     - The arrays are packed and the selects are plain ``case`` statements
       (``927fe77``, specification, Timing fixes and RTL freeze). Function,
       latency and registers are unchanged.
     - ``rtl`` in run ``q2rtl2`` (7 of 7 items) and in the whole run of
       ``make signoff-q2`` on ``13600ac``; the bench and the unit benches at
       ``Q = 2``

Recomputed by the second review without finding a fault: the column pair word
(240 of 256 bits) and the factor word (exactly 128 bits), the product counts
per tone, the nine-column register window, both pivot loops and the two
multiply-adds of the band of ``A^-1``, one read and one write per macro in a
slot, the symbol time (the busier lane takes 28,672 of 32,130 cycles), the
macros' 28.4 mW and the 389 ps left on the FFT interface.

Review of ECO 2
---------------

The plan of ECO 2 (specification, ECO 2, with the interface note's Resets and
the front-end note's configuration crossing) was reviewed against the
requirements alone before the ECO level was signed off. The reviewer worked
the cases by hand and sampled them with a cycle model of the plan that picked
the clock phase and each late synchronizer resolution at random. The draft it
reviewed reset the status gather and its request from ``hresetn`` and let the
core judge the pending flag at the take.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A status transfer starts 0.2 ``hclk`` cycles before the one edge at
       which ``hresetn`` is low, and the copy of ``hresetn`` in ``clk_core``
       cuts its request. The ``hclk`` side still sees the cut request after
       release, and its acknowledge meets the request of the next symbol,
       which is then lost, or in other phases counted twice.
     - A status request is cut only when both resets are asserted.
       ``hresetn`` clears the unsent gather and holds back new transfers,
       and a request in flight finishes.
     - the ``hclk_reset`` run's sweep of short ``hresetn`` pulses (run
       ``e2bench2``). At the bench's clock ratio of three a cut request is
       always seen apart from the next, so hand mutant H4 (the draft) passes
       there. A probe at a 0.9 ns core period, which sign-off's fixed period
       does not allow, counted one symbol twice at 3 points with H4 and none
       with the fix
   * - C2
     - high
     - ``rst_core_n`` falls just before the edge that moves an ``llr_last``
       beat. Its clear reaches ``llr_valid`` and the count along different
       paths, so the receiver may take the beat while the block does not
       count it.
     - None in the logic: the race belongs to any asynchronous reset. The
       interface note states it.
     - not tested: the bench has no path delays
   * - C3
     - medium
     - The pending flag is cleared on the edge where the next request rises
       but crosses apart from it, so the core can see the request first and
       refuse a word that holds the write. A third transfer then follows, 68
       core cycles after release against the 40 stated.
     - The core judges the flag while its acknowledge is up, a cycle after
       the take, when the flag has caught up.
     - the derivation (specification, ECO 2, Waits). The late flag needs a
       late synchronizer resolution, which RTL simulation does not model, so
       hand mutant H1 (the draft) passes the bench
   * - C4
     - high
     - At power-up ``rst_core_n`` rises 20 ps after the first ``hclk`` edge at
       which ``hresetn`` is low. The core's first edge samples the settings
       request as that edge clears it, resolves late to 1, and the core
       starts on the holding register's random content.
     - ``rst_core_n`` may be released only after the third of the six edges
       (interface note, Resets; integration notes, Resets).
     - the rule; the four-state reset simulation releases in that order. A
       random start is not simulated
   * - C5
     - medium
     - A core that fetches after a core reset gets no transfer while
       ``hresetn`` is low, and after it gets the reset values, which the
       interface note did not say.
     - The interface note states both, and that a core whose write
       ``hresetn`` clears starts on the word that it holds or on the reset
       values.
     - the ``hclk_reset`` run's sweep of ``hresetn`` during the fetch (run
       ``e2bench2``); hand mutant H3
   * - C6
     - medium
     - The outcome of a write in the cycle in which a transfer starts was
       not stated.
     - The write sets the pending flag again, so the transfer carries the
       values before it and one more follows. The interface note states it.
     - not tested directly
   * - C7
     - medium
     - ``CONFIG_BUSY`` includes the synchronized acknowledge, which no reset
       clears, and the core's fetch, so it can read 1 after ``hresetn`` and
       after a core reset with no write, against a reset value of 0.
     - The specification (Registers) calls it a live status of the crossing.
     - not tested
   * - C8
     - low
     - Scan shift leaves a random state, which a core reset alone no longer
       clears from the gather.
     - The power-up rule also covers leaving scan shift.
     - the rule
   * - C9
     - low
     - The power-up row counted three core edges for the synchronizer, against
       the four that the section's own rule gives.
     - Corrected. The sixth edge stands.
     - the table

Recomputed by the review without finding a fault: the write to the core's take
(12 ``hclk`` cycles), ``llr_last`` to ``SYMBOLS`` (15), the six edges at
power-up, the two ``hclk`` cycles before a core reset's release, a cut
settings transfer taken whole or not at all, and the five added registers.
