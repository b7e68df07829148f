Lane
====

A lane (``icic_lane``) holds one factor lane's stores and units: two tone
banks, the column store pair, the factor store, the soft store, the Gram unit,
the factor engine, the substitution and the soft-symbol unit, each unit behind
its own clock gate. The lane control (``icic_lane_control``) runs on the
ungated clock and owns every store port. It sequences two engines on the
7-cycle slot:

- the sweep engine, which feeds the Gram unit (and through it the factor
  engine) one step a slot, pass 1 of window ``n``, then pass 2 of ``n``, then
  pass 1 of ``n+1``
- the backward engine, which feeds the substitution one step a slot, the pass
  1 backward sweep of ``n``, then the pass 2 backward sweep of ``n``, then the
  pass 1 backward sweep of ``n+1``

Neither engine waits for a phase boundary. Each step goes as soon as its
interlocks allow, so the two phases of the plan come out of the interlocks
and the lanes settle half a window apart.

Windows and entries
-------------------

A lane holds two windows in two entries, used in turn. The entry index is also
the window's tone bank and its column address map, so window ``n`` of a lane
uses entry ``n mod 2``. A window is taken only when its entry is free and the
previous window has all 256 tone beats and all 256 column beats. The entry is
freed when the last result of its pass 2 backward sweep leaves the
substitution, so the window's settings stay in place for every result.

The lane keeps the descriptor fields it uses (symbol, last window, delivered
range, modulation, noise, variance floor and LLR scale) in the entry. The
``first`` flag and the tone count are not used.

Address maps
------------

.. list-table::
   :header-rows: 1

   * - Store
     - Address of local tone ``t``
     - Written by
     - Read by
   * - tone bank ``e``
     - ``t``
     - tone beats of the window in entry ``e``
     - both sweeps
   * - column store
     - ``t`` in entry 0, ``255 - t`` in entry 1
     - column beats of the newest window
     - both sweeps
   * - factor store
     - ``t``
     - factor engine, both sweeps
     - both backward sweeps
   * - soft store
     - ``t``
     - soft-symbol unit, pass 1 results
     - pass 2 sweep and pass 2 backward sweep

The column store pair holds ``column_word`` in its low 240 bits (bits 127:0 in
``u_column_low``, 239:128 in ``u_column_high``) and zeros above.

Interlocks
----------

Every condition below only turns true between two decisions of the engine
that tests it, so the lane control registers each one two cycles before the
decision and loses at most that time.

.. list-table::
   :header-rows: 1

   * - Step
     - Waits until
     - Why
   * - pass 1 feed of tone ``t``
     - tone and column ``t`` are written
     - the sweep follows the ingest of a new window
   * - pass 1 feed ``f >= 2Q``
     - the older window's pass 2 backward sweep has read tone ``f - 2Q``
     - the row emitted with this feed overwrites that factor store word
   * - first feed of a sweep of a new window
     - the Gram unit holds no row of the last sweep
     - noise and register window change with the window
   * - pass 2 feed of tone ``t``
     - the soft word of tone ``t`` is written
     - the row of tone ``t`` leaves with the feed of ``t-2Q``, so its soft words ``t-2Q .. t+2Q`` are all fed by then
   * - first pass 1 backward step
     - every pass 1 factor word is written, and no result of the last sweep is in the substitution
     - the sweep starts at tone 255, and the noise changes with the window
   * - first pass 2 backward step
     - every pass 2 factor word is written
     - the sweep starts at tone 0, the last one written
   * - delivered pass 2 backward step
     - ``grant``
     - results leave in window order
   * - column beat ``k`` of the newest window
     - the older window's pass 2 sweep has read tone ``253 - k``, two beats past the slot
     - the beat takes the slot of tone ``255 - k`` under the reversed map, and the margin keeps the
       cycle's own take out of the test

The pass 2 soft count restarts when a pass 2 sweep ends, so a later pass 2
sweep never takes the soft words of an older window. A pass 2 backward sweep
ends on the window's last delivered tone (``deliver_end``), because nothing
after it is used, and it starts as soon as its factor words are in, whether or
not the lane's next window has arrived.

Slot phases and store ports
---------------------------

Each store is single-port. Reads are placed on fixed phases of the slot and
unit results are written on any other cycle. A result that meets a read is
written one cycle later from a second register, which is always free because
results come at most one a slot.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane control
     - Tone bank
     - Column store
     - Factor store
     - Soft store
   * - 6
     - sweep engine decides
     - beat
     - beat
     - result
     - result
   * - 0
     - sweep read
     - read
     - read
     - result
     - read in pass 2
   * - 1
     - backward engine's conditions registered
     - beat
     - beat
     - result
     - result
   * - 2
     - Gram feed, backward engine decides
     - beat
     - beat
     - result
     - result
   * - 3
     - backward read, ``emit_issue``
     - beat
     - beat
     - read
     - read in pass 2
   * - 4, 5
     - substitution feed at 5
     - beat
     - beat
     - result
     - result

Read data is taken from the wrapper pins two cycles after the read, so the Gram
feed carries the column, tone and soft words read at phase 0 and the
substitution feed the factor and soft words read at phase 3. Tone and column
``_ready`` are low in phase 0, so a channel takes at most six beats a slot.

Unit tags
---------

Every unit returns ``TAG_W`` bits unchanged with its result.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - local tone, the store address
   * - 8
     - entry
   * - 9
     - pass (1 for pass 2)
   * - 10
     - last step of the sweep
   * - 11
     - the result is delivered to the egress
   * - 12
     - the result is the symbol's last delivered tone (``llr_last``)

Clock gates and reset
---------------------

A unit's gate is enabled while the unit has a step in flight (counted from the
lane control's issue to the unit's output), during a sweep of the Gram unit,
for 14 cycles after its last work, and while ``rst_n`` is low. The 14-cycle
hold lets a valid flop behind the gate clear and lets a unit finish any step
that produces no output. A core reset clears the lane control's state and the
units' valid flops, which empties the lane. The stores are not reset.

Neighbours
----------

The front end and the egress must keep to these rules.

- Descriptors and beats of a lane come in window order and beats in local
  order 0 to 255, with ``tone_addr`` and ``column_addr`` equal to that order.
- The lane takes a beat whenever its ``_valid`` and ``_ready`` are both high.
  A beat for both lanes must therefore be offered to each only in a cycle in
  which both ``_ready`` are high.
- ``window_valid`` may be raised at any time. The lane takes the descriptor
  after the previous window's last beat.
- The lane samples ``grant`` at phase 1 and raises ``emit_issue`` two cycles
  later, at most once a slot. ``grant`` must therefore stay high from any
  cycle in which it is high until the lane's next ``emit_issue``. It may fall
  in the cycle after an issue, for a full result store or the window's last
  result, and at no other time.
- A result reaches ``result_valid`` a fixed time ``R`` after its
  ``emit_issue`` (the substitution's latency and three cycles). The egress
  must hold at least ``ceil(R / 7) + 1`` results issued and not yet demapped,
  or its grant paces the pass 2 backward sweep and, through the factor store,
  the next pass 1 sweep. With ``R = 63`` the bench gives 38,829 cycles a
  symbol for room of six and 28,189 for room of ten (``skewed_throughput``
  with ``+depth=6`` and ``+depth=10``).

Results
-------

The bench figures come from the named cases of ``tests/unit/lane/run.sh``.
The ``units_`` cases run every real unit. The other cases run the bench's
stand-in units (Gram 12 cycles, factor engine 14, substitution 18, soft-symbol
unit 8) or, in ``partial_``, the real units with a stand-in substitution. The
model figures come from ``model/schedule.py`` with its default latencies. The
stores are the kit's fakeram behaviour models, so no figure here depends on
SRAM timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Model
     - Lane bench
   * - cycles a 3,276-tone symbol, back to back (``units_throughput``)
     - 27,714
     - 27,930
   * - cycles a window in one lane (``units_throughput``)
     - 3,695
     - 3,706 to 3,724
   * - lone symbol, reset release to ``llr_last`` (``units_lone_symbol``)
     - 30,632
     - 30,808
   * - the same on the real egress's grant (``egress_throughput``)
     - not modelled
     - 27,930
   * - result latency ``R`` from ``emit_issue``, so room for 5 results (``units_throughput``)
     - not modelled
     - 22 cycles
   * - cycles a symbol, stand-in units (``throughput``)
     - 27,714
     - 27,772
   * - the same, slower substitution and soft-symbol unit, 60 and 11 cycles (``skewed_throughput``)
     - not modelled
     - 28,189
   * - the same, stand-ins at ``Q = 2`` (``q2_throughput``)
     - 27,818
     - 28,028
   * - cycles a symbol with the column map kept the same (``--straight``)
     - 30,821
     - not run

The locked goal is 32,100 cycles a symbol. The lane control alone meets the
1,000 ps clock of the quick unit synthesis with 58.6 ps to spare
(``tools/unit_timing.sh icic_lane_control build/unit-lane/syn rtl/icic_pkg.sv
rtl/icic_lane_control*.sv``). The worst path runs from ``column_ready`` through
the column beat count's incrementer.
