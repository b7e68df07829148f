Verification
============

The block is verified at its ports by one self-checking testbench,
``scilly_icic_tb`` in ``tb/scilly_icic_tb.sv``. We wrote it from the
specification and the interface note, without reading the RTL beyond the port
list of ``scilly_icic``. Its expected LLRs come from the bit-accurate reference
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
       beats of symbols 1 to 3.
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
       between edges. After release both streams go on where they were. Second,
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
       ``ERROR`` is cleared by write-one at the end.
     - R4, R5, S5
   * - ``config_change``
     - config, twice
     - The second symbol's configuration is written first 16 beats into the
       first symbol, and then 8 beats before its end, so that the first beats of
       the second symbol wait for ``CONFIG_BUSY``.
     - R6
   * - ``backpressure``
     - small
     - ``llr_ready`` in random stretches, a quarter of the low ones 600 to 2,646
       cycles long, and random single-cycle drops inside the high ones.
     - S5
   * - ``stalls``
     - small
     - Random valid-low stretches of 1,000 to 5,095 cycles and short gaps on the
       west stream for symbols 11 and 12, and on the north stream for 13 and 0,
       while the other stream runs.
     -
   * - ``carrier_widths``
     - widths
     - The three widths back to back, with the configuration changed between them.
     - S1

Results
-------

Not yet run on the RTL.

Bench checks on a bad input
---------------------------

Not yet run on the RTL.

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

Interpretations
---------------

Where the specification and the interface note leave a choice at the ports,
the bench takes the reading below.

- Register bits outside a field read 0, as the reset values show.
- A read right after a write to the same register, back to back, returns the
  new value, since the write's data phase ends before the read's.
- ``SYMBOLS`` keeps counting across a core reset, because the registers on the
  ``hclk`` side keep their values.
- A configuration written while ``rst_core_n`` is low must reach the core,
  whether the core fetches it at release or the crossing delivers it then.
