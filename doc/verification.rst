Verification
============

The block is verified at its ports by one self-checking testbench,
``scilly_icic_tb`` in ``tb/scilly_icic_tb.sv``. It is written from the
specification and the interface note, and takes nothing from the RTL beyond
the port list of ``scilly_icic``. Its expected LLRs come from the bit-accurate reference
model, through the vectors that the model writes into ``tests/cases/``. The
bench instantiates the design once, as ``dut``, with no parameter override, no
hierarchical reference into it, no DPI and no file output, so the same source
runs on the RTL and on the netlists.

Testbench
---------

The bench drives the four streams and the register port as the modem would,
and checks everything that leaves the block.

- ``clk_core`` runs at the period given by ``+period_ns``. ``hclk`` runs at
  3.333 ns and starts 0.7 ns late, so no edge of one clock meets an edge of
  the other.
- Two stream drivers offer the west and north beats of a case in file order.
  A beat and its valid are held until the beat moves, and the data carries
  random bits while valid is low. The drivers can hold a stream at a chosen
  beat, insert random valid-low stretches, and move a stream to another beat
  during a core reset.
- The configuration of each symbol (``TONES``, ``MODULATION``, ``NOISE``,
  ``VAR_FLOOR``, ``LLR_SCALE``) is written once the previous symbol has taken
  16 beats on both streams. The symbol's first beats are held until
  ``STATUS.CONFIG_BUSY`` reads 0. A stream that the design has held for 64
  cycles counts as started, because the design is then waiting for the other
  stream.
- The AHB-Lite manager issues single transfers from a list. Each address phase
  overlaps the previous data phase, so a list runs back to back. It can also
  place transfers to another subordinate (``hsel`` low) that inserts wait
  states, during which the design sees its own address phase with ``hready``
  low. Idle cycles keep ``hsel`` high with ``htrans`` IDLE.
- Tasks that run from the initial block drive the bus and the reset releases
  0.1 ns after a rising edge with blocking assignments, and the manager samples
  the bus on the falling ``hclk`` edge. Verilator runs a non-blocking
  assignment in such a task as a blocking one, so a change made at the edge
  itself would race the design. The stream drivers and the LLR sink are
  always blocks and use non-blocking assignments on the edge.
- A register model follows every write, with byte lanes, read-only registers,
  unused addresses and write-one-to-clear, and each full register check reads
  all nine registers and three unused addresses against it.
- The scoreboard holds the symbols of the case in order and compares every LLR
  beat with ``llr.hex`` (data, ``llr_last`` and ``llr_symbol``). A beat with no
  symbol left to expect fails. A symbol cut off by a core reset is dropped as a
  whole, and the next symbol must then arrive exactly.

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
``BENCH FAIL`` line with the time, the core cycle and the step of the run, and
the run ends with ``BENCH FAIL`` and the error count. A watchdog on core cycles
ends every run, and it prints where both streams and the scoreboard stood.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- No beat moves on any stream while ``rst_core_n`` is low (assertion at every
  ``clk_core`` edge, with both inputs offering and ``llr_ready`` high).
- An LLR beat that waits for ``llr_ready`` keeps its valid and its data until
  it moves.
- ``hreadyout`` is 1 and ``hresp`` is OKAY at every ``hclk`` edge.
- After power-up every register reads its reset value, and ``irq`` is 0.
- At the end every expected beat has arrived, no extra beat follows within
  400 cycles, both streams were taken to their last beat, ``STATUS`` reads
  ``CONFIG_BUSY`` 0 and ``SYMBOLS`` equal to the symbols delivered since the
  last ``hresetn``, ``ERROR`` reads what the run expects, and ``irq`` agrees
  with ``ERROR`` and ``IRQ_ENABLE``.
- A ``STATUS`` read in the transfer right after the configuration writes shows
  ``CONFIG_BUSY`` 1.

``SYMBOLS`` is allowed to lag the bench's count by one symbol that is still
crossing to ``hclk``, and never to run ahead of it.

Test cases
----------

The cases are written by the reference model in the format that the bench
reads: ``counts.hex``, ``symbols.hex`` (eight words a symbol, with the index
and length of its LLR block), ``tones.hex``, ``chest.hex`` and ``llr.hex``,
one token a line. The bench fails a run whose files are missing, shorter or
longer than ``counts.hex`` says, or whose LLR blocks do not end on
``llr_last``.

.. list-table::
   :header-rows: 1

   * - Case
     - Symbols
   * - ``workload``
     - four back-to-back symbols of 3,276 tones, 256QAM, numbers 0 to 3, Doppler channels with ICI
   * - ``small``
     - four symbols of 936 tones, 64QAM, numbers 11, 12, 13 and 0
   * - ``widths``
     - 256 tones QPSK, 300 tones 16QAM, 1,000 tones 256QAM
   * - ``config``
     - 600 tones 16QAM, then 800 tones QPSK with every other register changed
   * - ``tone_short``
     - two symbols of 936 tones (2 and 3), the west stream's second ``_first`` after 500 beats
   * - ``chest_long``
     - two symbols of 936 tones (4 and 5), 20 extra north beats after the first symbol
   * - ``mismatch``
     - west stream with symbols 7 and 8, north stream with symbol 8 only

Runs
----

Sign-off runs the bench once for each entry below, with ``+period_ns=1.111``
added. The review findings are those of the design review.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it does and checks
     - Findings
   * - ``workload``
     - workload
     - Inputs always valid and the output always ready. Every beat is checked, and
       the run prints ``FIGURE symbol_cycles N``, the mean time between the last
       beats of symbols 1 to 3. The run fails when it exceeds 32,100 cycles.
     - R2
   * - ``isolated``
     - widths
     - Each symbol alone, followed by a gap with no input. Its ``llr_last`` must come
       within 32,130 cycles of its last input beat, else the run stops.
     - R1
   * - ``core_reset``
     - small, twice
     - First, the north stream is held 40 beats before the end of symbol 11 while
       the west stream runs on until the design stops it, and ``rst_core_n`` falls
       between edges. The design keeps its two streams within a few beats of each
       other, so the skew is made at the source: after the beat on offer, the west
       stream resumes in the middle of symbol 12 while the north stream resumes
       in symbol 11. Symbol 13 must then come out right. Second, from symbol 12 on,
       the west stream is held at symbol 0, a wrong configuration (300 tones, QPSK)
       is sent to the core, and the reset falls while symbol 13 is leaving. During
       the reset the right configuration is written and the reset is held for 60
       ``hclk`` cycles. At release the west stream offers symbol 0 and the north
       stream resumes inside symbol 12, both in the first cycle, so symbol 13 meets
       symbol 0 at the comparison. Symbol 0 must come out right.
     - R3, R5, S2, S3
   * - ``framing``
     - tone_short, chest_long, mismatch
     - Every symbol is checked. After each case ``ERROR`` must read exactly
       ``TONE_SHORT``, ``CHEST_LONG`` or ``SYMBOL_SKIP``, and ``irq`` follows it
       through a clear of the other bits, a mask, an unmask and the clear.
     - R3
   * - ``hclk_reset``
     - chest_long, twice
     - At idle: back-to-back write and read, byte and halfword writes, writes to
       read-only and unused addresses, a write-one to a clear ``ERROR``, and
       transfers to another subordinate with wait states. In traffic, with
       ``CHEST_LONG`` set and enabled, a write of no bits to ``ERROR`` waits
       behind three wait states while ``hwdata`` holds ones. Then ``hresetn`` falls
       between edges, a write is offered during the reset, and every register is
       read from the first cycle after release. The case then runs again with no
       configuration write, so the core must keep its last configuration, and a
       second ``hresetn`` is followed by a write in the first cycle.
       ``ERROR`` is cleared by write-one at the end. Only symbol 4 is run again.
     - R4, R5, S5
   * - ``config_change``
     - config, twice
     - The second symbol's configuration is written first 16 beats into the
       first symbol, and then 8 beats before its end, so that the first beats of
       the second symbol wait for ``CONFIG_BUSY``.
     - R6
   * - ``backpressure``
     - small, symbols 11 to 13
     - ``llr_ready`` in random stretches, a quarter of the low ones 600 to 2,646
       cycles long, and random single-cycle drops inside the high ones. First
       the north stream is held at beat 200 of symbol 11, and the west stream
       must stop at the lead bound.
     - S5
   * - ``stalls``
     - small, symbols 11 to 13
     - Random valid-low stretches of 1,000 to 5,095 cycles and short gaps on the
       west stream for symbol 11, and on the north stream for 12 and 13, while
       the other stream runs. First the west stream is held at beat 200 of
       symbol 11, and the north stream must stop at the lead bound.
     -
   * - ``carrier_widths``
     - widths
     - The three widths back to back, with the configuration changed between them.
     - S1
   * - ``lane_start``
     - widths, symbols 0 and 1
     - The 256-tone symbol twice after power-up, so that the second copy is
       lane 1's first window. Then the 300-tone symbol, whose last window on
       lane 1 ends in padded tones, a core reset at idle, and the 256-tone
       symbol twice again. A one-window symbol delivers tone 255 of its window,
       which no other run checks on a lane's first window.
     -

Stream lead
~~~~~~~~~~~

The front end's unit note (Window dispatch) fixes how far one input stream can run
ahead of the other. Windows 0 and 1 of a symbol go out at once, and window 2
only when both streams are past local 32 of window 1, that is beat 256. A lane
stage sends only windows that went out, and each stream has a four-entry FIFO
behind its port register (Stream pipeline). With one stream held at beat 200 of
the first symbol and the lanes idle, the other stream must therefore stop after
exactly 452 beats, 448 sent to the lanes and 4 in its FIFO, with its ready low.
The bench reads the count once the other stream has waited 300 cycles, and then
releases the held stream.

Results
-------

The figures below come from ``signoff run signoff/scilly_icic.toml --only
design,bench`` on commit 5f9d06b, which built the bench in Verilator with
random initial values and ran each entry with ``+verilator+seed+1``. The
design check passed and the bench check failed, with 19.3 s of simulation for
all nine runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Seconds
     - LLR beats checked, wrong
     - Notes
   * - ``workload``
     - fail
     - 115,069
     - 6.3
     - 13,104, 0
     - ``symbol_cycles`` 27,930 (intervals 27,636, 28,224 and 27,636)
   * - ``isolated``
     - fail
     - 27,253
     - 1.3
     - 1,556, 0
     - ``llr_last`` 5,270, 5,526 and 5,617 cycles after the last input beat
   * - ``core_reset``
     - fail
     - 45,982
     - 2.1
     - 3,096, 0
     - 3 symbols dropped by the resets, first beats taken 5 cycles after each release
   * - ``framing``
     - fail
     - 55,066
     - 2.9
     - 4,680, 0
     - ``ERROR`` reads 0 after each case, ``irq`` stays 0
   * - ``hclk_reset``
     - fail
     - 32,995
     - 2.0
     - 2,808, 0
     - ``CHEST_LONG`` never reads 1
   * - ``config_change``
     - fail
     - 32,497
     - 1.9
     - 2,800, 0
     -
   * - ``backpressure``
     - fail
     - 56,311
     - 2.1
     - 2,808, 0
     - LLR beats waited 29,999 cycles for ``llr_ready``
   * - ``stalls``
     - fail
     - 39,421
     - 2.0
     - 2,808, 0
     -
   * - ``carrier_widths``
     - fail
     - 18,217
     - 1.3
     - 1,556, 0
     -

Every LLR beat of every run matches the model, including the symbols after
each reset and across every configuration change. Each run fails on the
register side only:

- ``STATUS.SYMBOLS`` reads 0 at the end of every run (first in ``workload`` at
  cycle 115,057, with 4 symbols delivered).
- ``ERROR`` never reads a set bit and ``irq`` never rises. In ``framing`` the
  first miss is at cycle 20,908 (``TONE_SHORT`` expected after ``tone_short``),
  and in ``hclk_reset`` at cycle 11,533 (``CHEST_LONG`` expected).

These are open against the RTL. With other start values the same build shows
a third fault: from all ones (``+verilator+rand+reset+1``), or from random
values with seed 7, ``TONES`` and ``MODULATION`` read 0, ``NOISE`` 0x3C93 and
``VAR_FLOOR`` 0x61 after the power-up ``hresetn``, which is the failing case of
R4. Sign-off's gate-level runs start from such values, so they will meet it.

After both core resets the design takes a beat 5 cycles after release, with
the right configuration each time. The interface note (Resets) says the fetch
takes about 20 core cycles. The bench does not fail on this, and it is listed for
the owners of the crossing.

Bench checks on a bad input
---------------------------

The sign-off binary was run from a folder holding a copy of ``small`` in which
one bit of beat 1,500 of ``llr.hex`` is flipped (beat 564 of symbol 12). Run
``stalls`` failed at that beat and at no other:

.. code-block:: text

   BENCH FAIL 25921000 ps, cycle 23331, input stalls, waiting for all symbols: case small,
   symbol 12 (entry 1), LLR beat 564: got last 0 symbol 12 data 0008617df7e1, expected
   last 0 symbol 12 data 0008617df5e1

A copy of ``widths`` with ``chest.hex`` cut to 1,000 tokens, one without
``chest.hex``, one without the case folder and an unknown run name each ended
in ``BENCH FAIL`` before any traffic.

Mutants
-------

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 in
control logic, and the bench must catch 26 and 14 of them. A mutant counts as
caught when some run fails or hangs. Run ``sig-mutants0`` (``signoff run
signoff/scilly_icic.toml --only mutants,coverage``) on ``40de663`` caught 26 of
30 and 18 of 20, with one more control mutant replaced as proved equivalent.
We answered its six survivors with three checks, and run ``sig-mutants-r`` on
``ca82c84`` caught 27 of 30 and 20 of 20 on the same draw, again with one
control mutant replaced as equivalent. Coverage in that run stayed at 98.5% of
lines (2,058 of 2,090) and 96.6% of branches (969 of 1,003). The whole runs
``signoff6`` and ``release1`` on the release commit ``8bd1482`` gave the same
counts on the same draw, and so did ``sig9`` of release 1.1 on ``08a9081``.

.. list-table:: Survivors of ``sig-mutants0`` and their verdicts in ``sig-mutants-r``
   :header-rows: 1

   * - Mutant
     - Module and line
     - Change
     - Why the bench missed it
     - Answer
     - Verdict
   * - 1
     - ``icic_soft_symbol`` 411, lane 0
     - bit 2 of ``scaled_rounded`` stuck at 1 in the compare with -2,048
     - It changes no output. The bound is a multiple of 8, and setting bit 2
       raises a value by at most 4 inside its own aligned group of eight, so no
       value crosses the bound. The proof, which takes the whole block, did not
       decide it within its time limit.
     - none possible
     - survived
   * - 8
     - ``icic_sram_256x128`` 38, lane 1 ``u_column_high``
     - ``read_returning`` stuck at 1, so the read register loads in every cycle
     - The held word reaches no port (see below).
     - none possible
     - survived
   * - 11
     - ``icic_sram_256x64`` 38, lane 1 tone bank 1
     - hold path of ``rdata[1]`` stuck at 1
     - The held word reaches no port (see below).
     - none possible
     - survived
   * - 25
     - ``icic_soft_symbol`` 121, lane 1
     - bit 6 of the reset value of ``step`` inverted, so ``step[7]`` is 1 during
       reset
     - The bit walks through the step sequence after release and writes one soft
       word that no result made, which lane control counts. The count is cleared
       only at the end of a pass 2 sweep, so the pass 2 sweep of lane 1's first
       window reads tone 255 before the pass 1 back substitution writes it.
       Tone 255 is delivered only by a symbol's last window, and in no run was
       lane 1's first window the last of its symbol.
     - run ``lane_start``
     - caught by ``lane_start``
   * - 103
     - ``icic_lane_control`` 495, lane 1
     - ``~sub_delivered`` stuck at 0 in ``can_sub``, so every substitution step
       waits for the egress grant
     - Lane 1 is granted only while its window is next, so its pass 1 backward
       sweep waits for lane 0's delivery. The LLRs stay right and in order.
       ``workload`` printed ``symbol_cycles`` but did not judge it.
     - ``workload`` fails above 32,100 cycles
     - caught by ``workload``
   * - 105
     - ``icic_band_builder`` 230
     - ``can_send`` stuck at 1 in ``send``
     - The lane stage takes local 0 of a window that has not gone out and holds
       it until the lane accepts the window, so every column reaches its lane in
       the same cycle. Only the north stream takes one beat more while it leads
       the west stream by a window, and no run judged the lead.
     - the lead bound in ``stalls`` and ``backpressure``
     - caught by ``stalls``

The three catches in ``sig-mutants-r``, each from all-ones initial values:

.. code-block:: text

   25   BENCH FAIL 12652000 ps, cycle 11387, one-window symbol, round 0, copy 1, waiting for its LLRs:
        case widths, symbol 0 (entry 0), LLR beat 255: got last 1 symbol 0 data 000000000000,
        expected last 1 symbol 0 data 000000000861
        (and the same beat of round 1 at cycle 28733)
   103  BENCH FAIL 172827000 ps, cycle 155560, workload: back-to-back symbols leave every 37891
        cycles, more than 32100
   105  BENCH FAIL 1182000 ps, cycle 1064, input stalls: north stream took 453 beats (ready 0) while
        the other stood at beat 200, expected 452 (ready 0)

Round 1 of ``lane_start`` does not depend on the initial values, because lane
1's soft store then holds the padded tones of the 300-tone symbol. Sign-off's
mutant build with mutant 25 on also failed that round from zeros and from two
random starts (seeds 3 and 7), and the same build with no mutant passed
``lane_start``, ``stalls`` and ``backpressure`` from zeros, all ones and three
random starts.

Mutants 8 and 11 sit in the read registers of the memory wrappers, and they
change the register only after a cycle in which no read returns. The Gram
unit is the only user of the column store and tone bank data, and it takes
them only in a feed cycle, two cycles after the issue cycle. A live feed reads
both stores in its issue cycle, and no write can take that cycle, because lane
control holds the lane's own tone and column ready low in the issue phase. The
register has therefore just loaded the read data in every live feed, with or
without the mutant. Only the two flush feeds at the end of each sweep (steps
256 and 257, ``feed_live`` low) take a held word. A flush column is loaded with
its step marked dead, and every tap of a dead step is zeroed before a product.
A flush tone only starts the residual of row 256 or 257, and a residual enters
``b`` only while its own step is live (``live[Q]``). The next sweep's first
feed clears the register window, so neither word reaches a row, and no test at
the ports can catch these two mutants.

Mutant 1 is equivalent, so it is no weakness of the bench. The three stay in
the draw as survivors, which the bars allow.

The checks above judge timing only by the symbol rate, the lone symbol's
latency and the lead bound. Before ``lane_start`` existed, mutant 25 moved
the LLRs of ``isolated`` and ``stalls`` one slot earlier with every value
right, and a change of that kind inside the bounds still passes. This was seen
in a port trace of every run with each survivor on, from a probe that is not
part of the bench. That trace also showed mutant 105 changing nothing but
``tone_ready`` and ``chest_ready``.

The ten runs took 13.1 s of simulation together in run ``sig-bench``
(``--only lock,design,bench``) on the bench of ``ca82c84``, the longest ``workload`` at
2.8 s.

Checks on the layout
--------------------

Beside the sign-off command, ``make signoff`` runs the project's own checks on
the final layout. Each has a case in ``tests/checks/run.sh`` or its own script
in which a bad input must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input that it fails
   * - Scan flush: a pseudo-random stream through each of the 16 chains of the
       routed netlist, at the traced length and inversion, bit by bit
     - ``tests/scan/run.sh`` (``make scan-flush``)
     - chain 7 cut at flop 500; wrong length and parity expected
   * - No control output unknown after reset, in four states (R4)
     - ``tests/reset/run.sh``
     - ``config_valid`` without reset; the ``TONES`` gate without ``hresetn``
   * - SLVT share at most 35% of standard cells
     - ``scripts/check_slvt.py``
     - SLVT swapped in to 40%
   * - Outline equal to the frozen one, 1.4:1, and utilization
     - ``scripts/check_outline.py``
     - die one site wider
   * - Clock trunk wire on M6 and M7 apart from pin access
     - ``scripts/check_clock_layers.py``
     - a trunk segment on M3; a trunk drop on M5; an unrouted tree
   * - Feed points of the drop analysis equal to those of the final grid
     - ``make power-sources``
     - M9 straps moved half a pitch
   * - Clock transition at most 60 ps on every clock pin, at SS and at FF, in
       both modes
     - ``scripts/check_clock_transition.py`` (``make check-clock-transition``)
     - limit lowered to 20 ps; the ``clk_core`` root buffer swapped from
       BUFx12f to BUFx2; SPEF missing
   * - Liberty models at the aged slow and fast corners within 5 ps of flat
       timing, interface by interface
     - ``scripts/check_timing_model.py`` (``make check-timing-model``)
     - the slow model with the late ``clk_core`` to ``tone_ready`` arc 50 ps
       later (``make test-timing-model``)
   * - Every cell of the synthesized netlist and the routed DEF in a kind, and
       every register of the synthesis record present
     - ``scripts/cell_census.py`` (``make census``)
     - a master outside the kit; a register renamed; a netlist cut short; a DEF
       with a component line gone
   * - LEF abstract against the floorplan: every pin of the layout with its
       shapes, on its side and layer, M1 to M7 blocked over the die, M8 and
       M9 used by power only
     - ``scripts/check_abstract.py`` (``make check-abstract``)
     - a tone pin on the east edge; an LLR pin on M8; no M5 obstruction; M8
       straps not blocked; M8 blocked over the die; a pin left out; a polygon
       it cannot read

Timing model
~~~~~~~~~~~~

The timing model check puts each hand-off model in a top level of its own,
with every pin on a port of the same name, and times it under the block's
``func`` and ``shift`` constraints. The routed database is timed flat with its
SPEF under the same constraints, and every corner, view and mode has a session
of its own. Each port of the tone, channel estimate, LLR, AHB and reset
interfaces in ``func``, and of the scan interface in ``shift``, is reported
alone for setup and hold in both views. The model's top level has no register
to hold the port budgets' reference pin, so its budgets are moved by the early
and late clock arrival of the reference register that the flat session picked.

Flat timing credits a path with the common clock path of the reference
register and the launching or capturing register (CRPR), which the model cannot
see. Each port's model slack is therefore compared with its flat slack less
that path's own credit. A port that reads more than 5 ps apart fails unless
``scripts/timing_model_explained.csv`` lists its interface, check and corner
with a wider bound and its reason. A missing view, a port with a path in one
view only, an interface without a path and an unreadable report fail too. The
listed rows are two:

- Output setup at FF, 9 ps. The model's clock-to-output tables carry no derate
  and take the data derate (1.05) at the top, where flat timing puts the clock
  derate (1.09) on the clock part, so the model reads up to 0.04 of the launch
  clock latency better (6.5 to 7.5 ps on the final layouts).
- ``rst_core_n`` setup, 290 ps at SS and 175 ps at FF. Its only bound is
  ``set_max_delay -ignore_clock_latency``, and flat timing leaves the capture
  latency out of it, while the model's setup table has already taken it off.

On the final layout of ``193cc82`` the check fails on one port: ``llr_ready``
reads 5.9 ps better in the model for setup at SS. Its path runs through six
full adders and two inverter pairs of the placement repair into
``u_egress.grant[0]``. The likeliest cause is the merging of slews, because
flat timing takes the worst slew at each pin over every path that reaches it
while the model's arc carries only the port's own. This was not shown. On
later layouts the same port agrees within 0.2 ps.

Clock transition
~~~~~~~~~~~~~~~~

The specification (Timing and grade) limits clock nets to 60 ps, and the
constraints carry that limit (``set_max_transition -clock_path``). Sign-off's
``electrical`` check judges the 120 ps limit only, and its ``clocks`` check
shows clock pin transitions at TT only. We
therefore time the final database in four sessions of our own: SS with the
aged slow derates and FF with the aged capture, each in ``func`` and
``shift``. Each session reads the extracted parasitics before and after the
constraints, as the hand-off does, with propagated clocks. Both corners read
the same extraction, because the kit has one set of extraction rules.

Each clock is traced from its port through buffers, inverters and clock
gates. A net that feeds another buffer level is a trunk net, and the last-level
nets are leaf nets. Buffer inputs are trunk pins and register and macro clock
pins are leaf pins, also on the few nets where a macro clock buffer hangs
beside registers. Every pin of a clock net counts, the driving outputs
included. The check fails on any pin over the limit. It also fails when a
session cannot be timed: a missing input, a missing clock, a clock with no
trunk or leaf pin, a pin that the timer puts in a clock network but the trace
did not reach, an unparsed summary line, a crash or a time-out. The summaries
are written to ``build/scilly_icic/checks/clock_transition/``.

``make test-clock-transition`` runs the three bad inputs and passes only when
each fails for its own reason. The downsized copy keeps every net, so the
parasitics of the good database still apply to it. The test needs a routed
layout, so CI does not run it.

.. list-table:: Worst clock transition in ps, ``make check-clock-transition`` with a SPEF extracted from each final database
   :header-rows: 1

   * - Layout
     - Corner
     - ``clk_core`` trunk
     - ``clk_core`` leaf
     - ``hclk`` trunk
     - ``hclk`` leaf
     - Pins over 60 ps
   * - ``193cc82``
     - SS
     - 43.1
     - 47.6
     - 27.7
     - 30.7
     - 0
   * - ``193cc82``
     - FF
     - 24.1
     - 25.7
     - 15.1
     - 15.6
     - 0
   * - ``84f3f06``
     - SS
     - 41.8
     - 45.9
     - 31.3
     - 31.0
     - 0
   * - ``84f3f06``
     - FF
     - 23.2
     - 22.6
     - 15.2
     - 15.2
     - 0

The two modes gave the same figures in every case. The worst leaf pin at SS
is the output of a macro clock buffer (``clkbuf_macro_*``). On ``193cc82``
the bad inputs failed as intended. With the 20 ps limit 17,357 pins were over
at SS and 66 at FF. Behind the downsized root the input of
``clkbuf_1_0_0_clk_core`` reached 91.6 ps at SS, but only 44.4 ps at FF, so
that copy fails at SS alone.

The derates scale delays and not transitions, so the aging of the clock cells
does not enter these figures. The fakeram views are typical at every corner,
so the macro clock pins load their buffers with the typical capacitance.

Skew and insertion delay at the port registers are sign-off's ``clocks``
figures and have no script here.

Not checked
-----------

- The bench cannot see inside the design, so it does not check that neither
  lane's sweep waits on a column write in steady state (R2). The
  ``symbol_cycles`` figure is the only measure of the schedule.
- The bench runs in two states. Unknown values after reset are left to the
  four-state reset simulation, and the scan chains to the scan simulation.
- ``TONES`` values below 64, ``NOISE`` below 16 and ``VAR_FLOOR`` of 0 are not
  exercised, since no case holds them.
- ``CHEST_SHORT`` and ``TONE_LONG`` are never raised, because no case has an
  early north ``_first`` or extra west beats.
- The same-cycle meeting of an ``ERROR`` clear and a new event of the same bit
  is not forced, since the bench cannot place an event on a chosen ``hclk``
  cycle.
- ``ERROR`` is not compared after the core resets, because which stream skips
  which symbol after a reset is not fixed.
- The two clocks keep a fixed phase (3.333 ns is three core periods), so the
  crossings are exercised at one phase only.
- The bench cannot tell a configuration fetched at release from one that the
  crossing still held. In the wrap part of ``core_reset`` the configuration
  written during the reset is pending at release, so a design that delivers
  it without a fetch also passes. No case uses the reset values of the
  registers, so a symbol can never run on a fetched default.
- A configuration transfer in flight across a core reset release is not tested.
- Output and ready timing are judged only by the symbol rate, the lone
  symbol's latency and the lead bound, so a change that moves beats by a few
  cycles inside those bounds passes (Mutants).

Interpretations
---------------

Where the specification and the interface note leave a choice at the ports,
the bench takes the reading below.

- A read right after a write to the same register, back to back, returns the
  new value, since the write's data phase ends before the read's.

ECO 1
-----

The ECO level ``scilly_icic_eco1`` runs the same testbench, patched, on the
patched RTL copy (``make eco1-src``). The patch adds two runs (``strong``
and ``fullscale``), and changes where two cases take their expected LLRs.

.. list-table::
   :header-rows: 1

   * - Run or case
     - ECO 1
   * - ``strong`` (new)
     - two 936-tone symbols of the Doppler channel, 256QAM at 30 dB with
       ``LLR_SCALE`` 4 and 64QAM at 32 dB with ``LLR_SCALE`` 2, so that the
       port LLRs stay inside +-31 and show ``rho_e`` above 1,024. Release 1.1
       clips 1,837 of the 1,872 tones, and the largest ``rho_e`` is 23,767
   * - ``workload``, ``isolated``, ``carrier_widths``, ``lane_start``
     - the cases ``workload`` and ``widths`` are checked against
       ``tests/cases/workload_eco1/llr.hex`` and ``widths_eco1/llr.hex``,
       which the case generator writes in ECO 1's format beside the locked
       files
   * - every other run
     - as in release 1.1

``tests/eco1/run.sh`` compares each ECO file with its locked one. The two
files must hold the same beats and differ only in LLR data, and an LLR of a
tone whose ``rho_e`` release 1.1 did not clip may move by one port step at
most, which is the bound that pass 2 allows through the changed soft symbols.
The script then runs on a copy in which one LLR of an unclipped tone moves by
two steps, which it must reject.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Beats that differ
     - On clipped tones (largest change)
     - On unclipped tones
   * - ``workload``
     - 13,104
     - 2,845
     - 2,845 (20 port steps)
     - 0
   * - ``widths``
     - 1,556
     - 204
     - 204 (18 port steps)
     - 0

On release 1.1's RTL the patched bench fails ``strong`` (1,836 of 1,872 beats
wrong) and, as expected, ``workload``, ``isolated`` and ``carrier_widths``,
whose wrong beats are exactly the ones above (run ``strong-r11``). On the ECO's
RTL all eleven runs of the time passed in 6.5 s of simulation (run
``eco1-bench``), and all twelve pass with ``fullscale`` (run
``fs-eco1-bench``).

Mutants and coverage of the patched copy (run ``eco1-mutants``): 27 of 30 and
20 of 20 in control logic, with the same draw and the same three survivors as
release 1.1. Lines are covered at 98.5% and branches at 96.5%. No drawn mutant
falls in the changed logic, so sixteen hand mutants of it were run on scratch
copies (the exponent forced to 0 or dropped, ``rho_e`` cut to 16 bits, wrong
shifts, the rounding, the lowest bit at ``e = 1`` stuck). ``strong`` catches
every one that an input can reach except two, and the case ``fullscale``
catches those two. Three survived ``strong``.

- The overflow flag stuck at 0 at ``e = 1`` changes ``rho_e`` only for a
  quotient of 65,536 or more, which no port input reaches (specification,
  ECO 1, Largest precision), so it is equivalent at the block's ports. The
  mantissa's limit at ``e = 1`` is therefore the one arm of the divider that
  no case covers. ``fullscale`` takes every tone to 65,535 at ``e = 1`` in
  pass 1 through the exact quotient, which is as near as the ports come (the
  search ``model/rho_search.py`` in run ``e2reach2``, and the case generator's
  count in run ``fs-gen``). With the model's ``NOISE`` floor forced to 14,
  below what the ports allow, the search reports the limit and fails (run
  ``e2reach2-n14``). The
  substitution unit's bench reaches the limit only with a zero divisor. Store
  words that give a posterior variance of 1 to 3 units would reach it with a
  nonzero divisor, but they are not in that bench yet.
- The other two change the widened rounding and saturation, which only matter
  for internal LLRs of 2^21 units and more. ``strong`` stays below 0.3 of
  that, so both pass it.

We added ``fullscale`` for these two (Testbench cases, ECO 1). Its four
64-tone symbols, one of each modulation, have full-scale means, zero slopes,
``NOISE`` 16 and ``VAR_FLOOR`` 1, and noiseless points up to 2.5 times the
constellation. In the model it forms 340 internal LLRs of 2^21 units or more,
up to 5,043,876 (2^22.3), at ``Q = 1`` and at ``Q = 2`` alike. The case
generator draws again, byte for byte, the case that the uncommitted scripts of
the earlier search (run ``e2reach1``) wrote, and its four symbols are among
the directed symbols of run ``e2reach2``. ECO 1's
bench loads it in a twelfth run, ``fullscale``, and the derivative's bench
loads it after ``band`` in the run ``deep_fade``. With ``signoff run ... --only
lock,design,bench``, all twelve runs of each bench pass (runs
``fs-eco1-bench`` and ``fs-q2-bench``).

The run ``fullscale`` writes each symbol's configuration only after every beat
of the symbol before it has been taken. With the bench's automatic writer the
first run failed 128 of the 256 beats (run ``fs-eco1-bench0``), because
symbols 1 and 2 were demapped as 256QAM:

.. code-block:: text

   BENCH FAIL 4945000 ps, cycle 4450, full-scale means, waiting for all symbols: case fullscale,
   symbol 1 (entry 1), LLR beat 0: got last 0 symbol 1 data 86185f85f85f, expected last 0
   symbol 1 data 000000c10c10

The padding of a 64-tone symbol's window holds both streams for more than 64
cycles, and the writer counts a stream held that long as passed. It therefore
wrote the configurations of symbols 2 and 3 while the first beat of symbol 1
still waited in the input FIFO. A probe outside the bench showed the ingress
taking that beat after the last write, and the specification (Registers) puts
the snapshot at the symbol's first tone, so the design is right and the
writer's rule does not hold for symbols shorter than a window.

The hand mutants' own copies are not in the checkout, so we made the two
faults again in ``icic_demapper`` from their description, each on a scratch
copy of the assembled ECO 1 sources, and ran the patched bench on it through
``tools/sim.sh``. A third copy keeps the rounded value at release 1.1's width.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault in round and saturate
     - Internal LLR
     - ``fullscale``
     - ``strong``
   * - ``fs-mut-none``
     - none
     - exact
     - pass
     - pass
   * - ``fs-mut-rounding``
     - ``wide`` cut to ``KEPT_W + 1`` bits before the rounding
     - wraps at 2^21
     - fail, 71 of 256 beats
     - pass
   * - ``fs-mut-saturation``
     - the limits compared with ``rounded`` cut to ``KEPT_W`` bits
     - wraps at 2^21
     - fail, 71 of 256 beats
     - pass
   * - ``fs-mut-saturation22``
     - ``rounded`` declared ``[KEPT_W:0]`` as in release 1.1
     - wraps at 2^22
     - fail, 23 of 256 beats
     - pass

Each count of wrong beats, and each first wrong beat, is the one that the model
gives with the same wrap (run ``fs-predict``). Only the overflow flag mutant
now survives. The mutants and coverage figures above predate ``fullscale`` and
were not run again, and the two faults were not run at ``Q = 2``.

An earlier version of this plan said that a scratch case reached the
mantissa's limit on 23 tones. The model does not confirm it, and the
sentence named no run, so it is withdrawn.

ECO 2
-----

ECO 2's bench is the ECO 1 bench with one more patch, ``eco/eco2/tb.patch``,
which ``make eco2-src`` applies to the copy and ``make q2-src`` applies to
the derivative's copy too. Twelve runs is the sign-off limit, so the new
checks extend two runs. Each run first settles and judges its own part as
before (``check_settled``), then runs the new checks, then the usual final
checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - ``core_reset``
     - ``ERROR`` is cleared and compared from then on. A 64-tone symbol is
       delivered and ``rst_core_n`` falls between edges ``E+k`` and
       ``E+k+1`` after its ``llr_last`` edge ``E``, low for 2 to 7 ns, for
       ``k`` from 0 to 30; ``SYMBOLS`` must count each symbol exactly once and
       each copy must give the first copy's LLRs. The same sweep follows an
       early ``tone_first``, whose ``TONE_SHORT`` must be in ``ERROR`` for
       ``k`` of 1 and more (at ``k = 0`` the beat still stands in the port
       register, so the symbol is in flight). Then five steps write
       configuration B during a core reset of 150 to 200 ns after a symbol on
       A, with a 199-tone symbol waiting at ``_first`` at release: the symbol
       must have B's length, no error and the LLRs of its repeat. Three steps
       keep ``TONES``, so only the LLRs tell A from B.
   * - ``hclk_reset``
     - ``hresetn`` low over one or two ``hclk`` edges, 0 to 40 core cycles
       after a symbol's ``llr_last`` or a ``TONE_LONG`` beat, then one symbol
       at least three ``hclk`` cycles after release: ``SYMBOLS`` must read 1 or
       2 after a symbol, exactly 1 after the error, and ``ERROR`` no bit that
       no event set. Then ``hresetn`` low over one to three edges 0 to 60 core
       cycles after the release of a core reset with configuration B written
       during it: both readies must rise within 300 core cycles of
       ``hresetn`` rising, and a symbol after a fresh write of configuration C
       must give C's LLRs.

On release 1.2's RTL, with this bench, ``core_reset`` fails at the first
point (run ``e2fault1``): "k = 0: SYMBOLS went from 3 to 3 over one delivered
symbol". With the status sweep left out of a scratch copy, the configuration
step fails at step 0: "the symbol after the core reset came out as 97 LLR
beats and its repeat as 199, expected 199 (ERROR 0000000a)". Run point by
point, the symbol is lost for ``k`` of 0 to 2 and ``TONE_SHORT`` for 1 to 3;
on the derivative without the mend, for 0 to 1 and 1 to 2. The same two
failures hold on the derivative's sources with ``eco/eco2/rtl.patch``
reversed. On ECO 2's and the derivative's sources every run passes, in
14.7 s and 14.3 s of simulation as sign-off measures it (run ``e2bench2``).

In the whole run ``msig2`` the bench passed 16 of 16 items and gate
simulation 24 of 24, mutants were caught 27 of 30 and 20 of 20 in control
logic, with the same three survivors as release 1.1 (Mutants), and lines and
branches were covered at 98.7% and 96.7%. Two drawn mutants fall in the
changed logic, the core's copy of ``hresetn`` inverted in its synchronizer
(98) and the status start stuck at 1 for the holding register (107), and the
bench catches both. Hand mutants of the changes themselves were run on
scratch copies with the whole bench (run ``e2mut1``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - H1: the core accepts at the take, not while its acknowledge is up
     - none. It differs only when the pending flag resolves a cycle after the
       request, which RTL simulation does not model
   * - H2: the core accepts whatever the pending flag
     - ``core_reset``, configuration step 0
   * - H3: the fetch request is cleared at every take
     - ``hclk_reset``: "k = 9: tone_ready 0 and chest_ready 0, 300 cycles after
       hresetn rose"
   * - H4: ``hresetn`` cuts the status request
     - none at the bench's clock ratio of three, where a cut request is
       always seen apart from the next. A probe at a 0.9 ns core period, which
       sign-off's fixed period does not allow, counted one symbol twice at 3
       points with H4 and none with ECO 2 (not committed)
   * - H5: new status transfers are not held back during ``hresetn``
     - none. It differs only for an event in the very cycle in which the core
       sees ``hresetn``, which may be counted or not
   * - H6: the core reset clears the gather
     - ``core_reset``, status sweep at ``k = 0``
   * - H7: the core reset alone cuts the status request
     - ``core_reset``, status sweep at ``k = 0``

Not checked for ECO 2:

- The configuration that a core takes when ``hresetn`` clears the write that
  it waits for is not compared, since the reset values would mean a
  3,276-tone symbol. The run checks only that the core starts and that the
  next written configuration gives its LLRs.
- A probe found that when configuration B's writes begin one to three
  ``hclk`` cycles before ``rst_core_n`` falls, the fetch carries B's
  ``TONES`` with A's other fields, and a following ``hresetn`` leaves the core
  on that word. The interface note allows it, since the word holds the
  registers of one edge.
- A core reset that falls in the last moment before an ``llr_last`` edge
  (design review, row C2), a write in the cycle in which a transfer starts
  (row C6) and ``CONFIG_BUSY`` after ``hresetn`` (row C7) are not tested.
- RTL simulation from all ones stops before any reset on the ``unique case``
  check of the factor engine, in the ``core_reset`` run as before ECO 2.
  Sign-off's gate simulation runs the netlist.

Derivative at Q = 2
-------------------

The derivative ``scilly_icic_q2`` runs ECO 2's testbench with one more
patch, ``q2/tb.patch``, on its assembled copy (``make q2-src``). The
patch changes two things. Every case takes its expected LLRs from
``tests/cases/NAME_q2/llr.hex``, and a twelfth run, ``deep_fade``, loads the
cases ``far_fade``, ``deep_fade``, ``band`` and ``fullscale``. Every other line of the bench is the ECO
level's, so every check of the runs above stands as it is. Twelve runs is the
sign-off limit, so a further stimulus at ``Q = 2`` has to go into an existing
run.

Cases at Q = 2
~~~~~~~~~~~~~~

The case generator writes the ``Q = 2`` files in the same command as all the
others, ``python3 model/gen_cases.py``. It runs the bit-accurate model at
``Q = 2`` with ECO 1's format of ``rho_e`` and the model's formats at
``Q = 2`` (``z`` 17 bits, frac 12, ``L`` 9 bits, frac 6). The whole command
takes 11 s on four processes (32 s of processor time), and its ``Q = 2`` part
is 13 s of one process for the ten cases, 5.6 s of it for ``workload``. When
a format at ``Q = 2`` changes, the same command writes the files again, and
``python3 model/gen_cases.py --check`` fails until it has. The
inputs stay in the case folders, and the framing of every ``Q = 2`` file
(``llr_last``, ``llr_symbol`` and the beat count) is that of the case.

``python3 -m pytest -q tests/test_cases_q2.py`` checks that every case that
the patched bench loads has its ``Q = 2`` file with the case's framing, that
the committed files match a fresh run, and that the deep-fade case clips
``L``. It also checks the two ways of failing: a copy of the cases with one
data bit of ``deep_fade_q2/llr.hex`` flipped must fail ``--check``, and one
with ``llr_last`` moved must fail the framing check. Both do.

Three cases were added for the derivative. Their own folders hold their LLRs
at ``Q = 1`` in ECO 1's format, which no committed bench reads.

- ``deep_fade`` answers the design review's row D2. Each of its two 936-tone
  symbols of the Doppler channel has a tone with zero means in the middle of
  every window, with exact estimates and leakage taps of 0.02 and 0.01, below
  a tone with unit means. At 32 dB the faded tone's pivot is far below its
  neighbours' off-diagonal terms, so ``L`` reaches 23.1 at ``Q = 2`` (27.3 at
  ``Q = 1``) against a range of 4, and 12 ``L`` terms clip. The 256QAM symbol
  runs at ``LLR_SCALE`` 2, so that the strong tones' port LLRs stay inside
  +-31, and the 16QAM symbol at ``LLR_SCALE`` 32 shows the faded tones' small
  LLRs. With ``L`` unbounded in the model, 27 of its 1,872 beats would differ
  (model run ``fade1``), so the clip is seen at the ports.
- ``band`` gives weight to the far entries of the band of ``A^-1``. On the
  Doppler channel, ``L`` three and four tones back rounds to zero on at least
  98% of the rows, and on its first symbol (Rayleigh means and slopes of 0.7,
  ICI within ``Q = 2``) it is not zero on 74% and 36% of them (model run
  ``lcount1``). Its second symbol has slopes of 1.4 with a faded tone every
  45 tones, so that ``L`` clips one, two and three tones back, and its
  ``NOISE`` of 8 is used as 16.
- ``far_fade`` clips the real part of ``L`` three tones back in both signs,
  in both passes and in each lane. Its one 480-tone symbol has two windows,
  each with four faded tones (local 60, 100, 140 and 180) whose neighbours
  three tones above and below carry strong slopes in the four sign pairs,
  and ``VAR_FLOOR`` 255, so that pass 2 clips too (mutant 107 below).

The case list, Testbench cases (Derivative at Q = 2), gives each ``Q = 2`` file
with the beats that differ from ``Q = 1`` and the ``L`` and ``z`` terms that
clip.

Runs at Q = 2
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Checks
   * - ``workload``, ``isolated``, ``core_reset``, ``framing``,
       ``hclk_reset``, ``config_change``, ``backpressure``, ``stalls``,
       ``carrier_widths``, ``lane_start``
     - as in Runs, with the ``Q = 2`` LLRs
     - as in Runs
   * - ``strong``
     - strong
     - as in ECO 1
   * - ``deep_fade`` (new)
     - far_fade, then deep_fade, band and fullscale
     - every beat of the nine symbols, with the far-fade case's symbol 4,
       the deep-fade case's symbols 6 and 7, the band case's 8 and 9 and the full-scale case's 0 to 3 in
       one run. The full-scale symbols get their configurations one at a
       time, as in ECO 1's run ``fullscale``, which the patched bench keeps
       but sign-off does not run at ``Q = 2``

Before the factor engine at ``Q = 2`` existed, we built the patched bench on
ECO 1's RTL, in a scratch folder outside the checkout. With each ``NAME_q2``
file replaced by the case's ECO 1 LLRs, all twelve runs passed (run
``q2pre1``, before ``band`` was added). With the ``Q = 2`` files every run
failed on exactly the beats that the generator counts as different from
``Q = 1`` (run ``q2pre2``, for example 2,228 in ``workload`` and 736 in
``deep_fade``), so the patch reads the new files.

Results at Q = 2
~~~~~~~~~~~~~~~~

The figures below come from run ``q2bench6`` (``signoff run
signoff/scilly_icic_q2.toml --only lock,design,bench``) on ``4a14547``, whose
RTL is that of the derivative's RTL freeze (``8758cab``), with the bench and
cases of ``88cfb4c``. Lock, design and bench passed, with 6.9 s of simulation
for the twelve runs. Runs
``q2bench4`` and ``q2bench5`` (``d14c453``) gave the same cycles and beats.
The derivative's sources changed between the runs of this section, so each
figure names its run and commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Seconds
     - LLR beats checked, wrong
     - Notes
   * - ``workload``
     - pass
     - 115,504
     - 1.5
     - 13,104, 0
     - ``symbol_cycles`` 28,035 (intervals 27,734, 28,336 and 27,734)
   * - ``isolated``
     - pass
     - 27,364
     - 0.4
     - 1,556, 0
     - ``llr_last`` 5,298, 5,553 and 5,645 cycles after the last input beat
   * - ``core_reset``
     - pass
     - 46,165
     - 0.7
     - 3,094, 0
     - 3 symbols dropped by the resets
   * - ``framing``
     - pass
     - 55,291
     - 0.9
     - 4,680, 0
     -
   * - ``hclk_reset``
     - pass
     - 33,133
     - 0.4
     - 2,808, 0
     -
   * - ``config_change``
     - pass
     - 32,629
     - 0.4
     - 2,800, 0
     -
   * - ``backpressure``
     - pass
     - 56,290
     - 0.9
     - 2,808, 0
     - LLR beats waited 29,950 cycles for ``llr_ready``
   * - ``stalls``
     - pass
     - 41,737
     - 0.5
     - 2,808, 0
     -
   * - ``carrier_widths``
     - pass
     - 18,286
     - 0.3
     - 1,556, 0
     -
   * - ``lane_start``
     - pass
     - 29,482
     - 0.2
     - 1,324, 0
     -
   * - ``strong``
     - pass
     - 21,352
     - 0.3
     - 1,872, 0
     -
   * - ``deep_fade``
     - pass
     - 35,317
     - 0.5
     - 3,072, 0
     -

One result is open. ``FIGURE symbol_cycles`` is 28,035, where the
derivative keeps the schedule of ``Q = 1`` and 27,825 is expected. The bench
judges it only against the limit of 32,100, so the run passes. Each symbol
interval is 196 to 224 cycles longer than at ``Q = 1`` (27,538, 28,112 and
27,538 in run ``q2pre1``), and a lone symbol's ``llr_last`` comes 41 to 51
cycles later. That is about four slots a window, which fits the longer lead
of pass 2 over pass 1's backward sweep (specification, Derivative at Q = 2,
Recursions, and the design review's row Q4). It is left to the owners of lane
control.

Until ``b3e9894`` the runs took far longer than the 40 s that sign-off
allows, which sign-off only notes: 183 s in run ``q2bench1``, at 2.9 us of
simulated time a second against 78 us at ``Q = 1``, and 91 s in
``q2bench5``. A profile of ``strong`` in the build of ``q2bench1`` put 94% of
the time in the lanes' combinational evaluation, whose generated code called
the Gram unit's schedule functions (``b_job``, ``o_bus_unit``, ``tap_code``)
inside loops at every evaluation, 1,117,076 references at ``Q = 2`` against
37,538 at ``Q = 1``. The Gram unit's patch of ``b3e9894`` changes those
selects, and the runs take 6.9 s in ``q2bench6``.

Fault found at Q = 2
~~~~~~~~~~~~~~~~~~~~

Run ``q2bench1`` ran on the factor engine of ``8e906e6`` with the package
patch alone, before that commit's change of the substitution was in the
assembled copy. Eleven runs passed and ``deep_fade`` failed with 17 wrong
beats, all beside faded tones:

.. code-block:: text

   BENCH FAIL 5351000 ps, cycle 4816, deep fade, waiting for all symbols: case deep_fade,
   symbol 6 (entry 0), LLR beat 110: got last 0 symbol 6 data cb0410cf7c10, expected last 0
   symbol 6 data cb0410d35c10

Tone 110 of symbol 6 lies in window 0 (local 110), lane 0, and its port LLRs
are those of pass 2. A trace of the factor store words and the substitution
results of both lanes, from a probe outside the bench, was compared with the
model. It placed the first wrong value in the pass 1 result of the faded
tone 112 in the same window and lane (``xe`` 31,699 + 8,238j against
4,773 - 17,197j, frac 12), with every factor store word right. The ``L``
terms of that tone were ``L(113, 112) = -0.45 - 4.0j``, on the negative rail,
and ``L(114, 112) = -1.98 + 3.33j``. The substitution's Booth multiplier took
``L_W / 2`` digits, four for nine bits, so it never read the sign bit, and
every part of ``L`` of 2 or more in magnitude was taken wrong. The other cases never have
such an ``L`` (largest 0.19). The change, now in ``q2/substitution.patch``,
takes ``(L_W + 1) / 2`` digits over ``L`` sign-extended. A copy with the
package patch alone gave the same first wrong beat and data, and from run
``q2bench2`` (``19d828f``) on all twelve runs pass.

Mutants and coverage at Q = 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw at ``Q = 2`` holds the three survivors of ``Q = 1`` and two
new ones in the substitution. Run ``q2mut1`` (``signoff run
signoff/scilly_icic_q2.toml --only mutants,coverage`` on ``19d828f``, with
the bench before ``band``) caught 25 of 30, one short of the bar of 26, and
passed the control-logic and coverage bars, whose figures were not kept. Its
survivors were 1, 8 and 12 (the ``Q = 1`` survivors 1, 8 and 11 of Mutants)
and the two below, with the line numbers of that run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module and line
     - Change
     - Why the bench missed it
     - Answer
   * - 2
     - ``icic_substitution`` 629, lane 1
     - bit 9 of ``column_re[k-1]`` stuck at 0 as it moves into
       ``band_re[k][1]``, that is ``Re S(t+3, t+1)`` and ``Re S(t+4, t+1)``
     - These entries reach ``S(t, t)`` only through ``L`` three and four tones
       back, which rounds to zero on the Doppler channel.
     - case ``band`` in run ``deep_fade``
   * - 24
     - ``icic_substitution`` 358, lane 0
     - bit 5 of ``Im S(t+3, t+1)`` stuck at 1 as an operand of
       ``S(t+1, t)``
     - The operand is multiplied by ``Im L(t+3, t)``, zero as above.
     - case ``band`` in run ``deep_fade``

Model run ``mut2model`` puts each change into the model's substitution, in
its own lane. Neither moved a port beat of the other cases, and in ``band``
they move 331 and 22 beats.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Mutants caught
     - Control mutants caught
     - Lines covered
     - Branches covered
   * - ``q2mut1``
     - ``19d828f``, bench without ``band``
     - 25 of 30
     - bar passed
     - bar passed
     - bar passed
   * - ``q2mut2``
     - ``e5e5296``, ``band`` with its first symbol
     - 27 of 30
     - 20 of 20, one replaced as equivalent
     - 98.995% (2,365 of 2,389)
     - 97.356% (1,068 of 1,097)
   * - ``q2mut3``
     - ``e5e5296`` with the egress and substitution patches before
       ``6ce99f5``, whole ``band``
     - 27 of 30
     - 20 of 20, one replaced as equivalent
     - 99.016% (2,416 of 2,440)
     - 97.480% (1,083 of 1,111)
   * - ``q2mut5``
     - ``4a14547``, whole ``band``
     - 27 of 30
     - 20 of 20, one replaced as equivalent
     - 99.070% (2,344 of 2,366)
     - 97.765% (1,050 of 1,074)

Run ``q2mut4`` does not count, because the assembled copy was made again from
newer sources while it ran. ``q2mut5`` ran on a copy that stayed unchanged
from the start of ``q2bench6`` to its end.

In ``q2mut2``, ``q2mut3`` and ``q2mut5`` mutants 2 and 24 (lines 718 and 378
in ``q2mut5``) failed in the ``band`` part of ``deep_fade``, and so did
mutant 5, a bit of the factor engine's limit of ``L`` in its pair units. We ran these
three on the mutant build of ``q2mut3`` in every other run too, and all eleven
passed, so only ``band`` catches them. Its second symbol covers the clip of
``L`` three tones back in the pair units, which ``q2mut2`` left uncovered.

The three survivors are those of ``Q = 1`` in Mutants: mutant 1 changes no
output, and mutants 8 and 11 hold a read word that reaches no port. No test
at the ports can catch them.

The RTL change of ``927fe77`` (plain ``case`` selects in the factor engine,
packed arrays) gave a new draw. Run ``q2mut6`` caught 27 of 30 and 19 of 20
in control logic, with two more proved equivalent, and covered 99.2% of lines
and 97.9% of branches; the whole run ``q2sig2`` on ``13600ac`` gave the same
figures and survivors, and so did the release run ``release4`` on
``52fc6f8``, with ``far_fade`` in the bench (gate simulation 24 of 24 items). Its survivors are 1, 8 and 11 as above and mutant
107 in control logic, ``valid_q[11]`` stuck at 0 as the condition of the
``valid_q[11]`` item in the select of pair unit C's ``pair_kind_q``, in lane
1.

ECO 2's patch adds mutation sites in the crossing, so the draw of run
``msig2`` numbers the same fault 108. Its survivors are 1, 8, 11 and 108,
caught 27 of 30 and 19 of 20, and lines and branches stay at 99.2% and
97.9%.

Mutant 107 changes less than its text suggests. In the mutated netlist of
``q2sig2`` the select is a chain of enables, one for each item that writes
``pair_kind_q``, and the stuck condition enters only the enable of the
``valid_q[12]`` item, in which ``valid_q[11]`` masks the earlier item. The
default item keeps the real ``valid_q[11]``. The mutant therefore writes
``KIND_GS`` only while ``valid_q[11]`` and ``valid_q[12]`` are both 1, that
is for two rows one cycle apart, and the engine takes a row every seven
cycles or more. No store word changes under that rule, so no test at the
ports can catch it, and it stays a survivor like 1, 8 and 11.

``make prove-row-spacing`` proves that rule on the lane (run ``rowprove5``,
38 s, abc's property-directed reachability, converged at frame 2). A checker
bound into ``icic_factor`` asserts that no two bits of ``valid_q`` less than
seven stages apart are set together, ``valid_q[11]`` and ``valid_q[12]``
among them, from the engine's first reset edge on, for any input sequence at
the ports of ``icic_lane``. The model cuts three things free, each of which
only adds behaviour, so the proof holds for the real lane: the fakeram read
data, lane control's feed decision ``can_feed``, and its Gram count flags.
The clock gates are modelled as a latch and an AND, and the flops behind
them are moved onto the lane clock with the gate's enable, which the script
checks. The slot counter, the Gram unit's issue pipeline, the outstanding
counters and ``valid_q`` stay in the model. A copy with lane control's slot
ring cut to six cycles fails at step 22 with rows six stages apart (run
``rowprove-bad3``), and a cover of two rows one slot apart is reached at step
23 (run ``rowcover1``, not committed). On the whole lane with no cuts the
proof stayed undecided after 30 minutes (``rowprove1``). CI runs the proof
on every landing.

We had first read the mutant as the ``valid_q[11]`` item never matching, so
that stage 11 takes the default item and the product behind the real part of
``L3`` is formatted as a squared magnitude. A saturated real part of ``L3``
then wraps instead of holding its rail. That reading is a real fault, but
not sign-off's mutant. A hand copy of it fails the factor engine's unit
bench at ``Q = 2`` (run ``q2mut107``: 297 of 3,403 store words wrong, from
the saturating rows on), and the top bench already caught it in the second
symbol of ``band``, which clips that term in lane 1 (run ``q2mut107s1pre``).

The case ``far_fade`` now clips the real part of ``L`` three tones back in
both signs and both passes in each lane (Testbench cases, Derivative at
``Q = 2``). Run ``deep_fade`` loads it first, and its two windows leave the
cases after it in their lanes. The runs below are ``signoff run ... --only
design,bench`` on the assembled copy (``q2l3bench1`` with ``lock`` too), or
on a scratch copy of it in which one lane instantiates a renamed copy of
``icic_factor`` with the change, named by a scratch configuration and design
file. ``q2mut107u`` is the factor unit bench on a copy with sign-off's
change, and ``q2l3mut1`` is sign-off's own mutants check.

.. list-table::
   :header-rows: 1

   * - Run
     - Factor engine
     - Result
   * - ``q2l3bench1``
     - frozen RTL, bench with ``far_fade``
     - 12 of 12 runs pass, ``deep_fade`` in 51,025 cycles (43,810 without
       ``far_fade`` in ``q2l3bench0``), 10.3 s of simulation for all runs
   * - ``q2mut107n1``, ``q2mut107n0``
     - sign-off's change, in lane 1 and in lane 0
     - 12 of 12 runs pass
   * - ``q2mut107u``
     - sign-off's change, unit bench
     - pass, 0 of 3,403 store words wrong
   * - ``q2mut107s1``, ``q2mut107s0``
     - the first reading, in lane 1 and in lane 0
     - ``deep_fade`` fails in ``far_fade`` (43 and 28 wrong beats with those
       of ``band``), the other eleven runs pass
   * - ``q2mut107s1pre``
     - the first reading in lane 1, bench before ``far_fade``
     - ``deep_fade`` fails in ``band`` (21 wrong beats)
   * - ``q2l3mut1``
     - sign-off's draw (``--only mutants``), bench with ``far_fade``
     - 27 of 30 and 19 of 20 in control logic, two more proved
       equivalent, survivors 1, 8, 11 and 107

The first failing lines:

.. code-block:: text

   q2mut107s1     BENCH FAIL 6681000 ps, cycle 6013, far fades, waiting for all symbols: case far_fade,
                  symbol 4 (entry 0), LLR beat 281: got last 0 symbol 4 data 7df4cf85f85f, expected last 0
                  symbol 4 data 7df50f85f85f
   q2mut107s0     BENCH FAIL 4931000 ps, cycle 4438, far fades, waiting for all symbols: case far_fade,
                  symbol 4 (entry 0), LLR beat 56: got last 0 symbol 4 data 8e77df1397df, expected last 0
                  symbol 4 data 8e77df1387df
   q2mut107s1pre  BENCH FAIL 33551000 ps, cycle 30198, band channel, waiting for all symbols: case band,
                  symbol 9 (entry 1), LLR beat 27: got last 0 symbol 9 data 0b01b02b0c30, expected last 0
                  symbol 9 data 0701b02b0c30

Beat 281 lies in the second window of ``far_fade`` and beat 56 in its first.
The model with the same fault in its clamp of ``L`` (model run
``far107model``, from a script outside the repository) moves 22 and 14
beats of ``far_fade`` and 21 and 14 of ``band``, as many as the bench
counted, and its first twelve in each run are the twelve beats that the
bench lists. With the fault confined to one lane, pass and sign at a time,
each of the eight moves between 1 and 10 beats of ``far_fade``.

Not checked at Q = 2
~~~~~~~~~~~~~~~~~~~~

- ``symbol_cycles`` is judged against 32,100 only, so the 210 cycles above
  27,825 pass, and any change of the schedule within that bound passes too.
- ``L`` never clips four tones back in any case, and ``z`` clips only in
  ``fullscale`` (171 terms). The
  factor engine's limit of the squared magnitude in its pair units
  (``icic_factor`` 360 in ``q2mut5``) is not reached. Of the other 23
  points that ``q2mut5`` lists as uncovered, 11 are in the substitution's
  scaling, band saturation and sign tests, and 12 in the other units.
- The faded tones of ``deep_fade`` sit at local 112 of every window, those
  of ``band`` every 45 tones from tone 40, and those of ``far_fade`` at local
  60, 100, 140 and 180 of its two windows. None lies in the overlap of two
  windows or at the first or last tone of a symbol.
- The ``Q = 1`` LLRs of ``deep_fade``, ``band`` and ``far_fade`` are run by
  no committed bench. ``deep_fade``'s passed on ECO 1's RTL in run
  ``q2pre1`` only.
- Mutant 107 (108 since ECO 2) is not caught, and sign-off lists it as a survivor on the
  bench with ``far_fade`` too (run ``q2l3mut1``). A copy with sign-off's
  change passes every run of the top bench and the factor unit bench (runs
  ``q2mut107n1``, ``q2mut107n0`` and ``q2mut107u``), because it differs
  from the RTL only for rows one cycle apart, which the row-spacing proof
  shows lane control never issues (run ``rowprove5``). The clip of the real part of ``L`` three tones back that it was
  taken to change is checked in both signs, passes and lanes by
  ``far_fade`` (run ``q2l3bench1``).
- The bench cannot look inside the design, so a fault is placed in a unit
  only with a probe outside it, as in ``q2bench1``.
- The generator counts clipped ``L`` and ``z`` terms by wrapping the model's
  saturation helper, so a change of that helper's name stops the generator
  with an error rather than a wrong count.
