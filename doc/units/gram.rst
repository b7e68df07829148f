Gram unit
=========

The Gram unit (``icic_gram``) turns one feed of the sweep into one row of the
banded system. Each feed shifts a register window of ``4Q+1`` steps (band
columns, tone words and soft words). The row of step ``t`` is formed when the
feed of step ``t+2Q`` has arrived: the diagonal ``A(t, t)`` with its prior
term, the off-diagonals ``A(t, t-k)`` for ``k = 1 .. 2Q``, and ``b(t)``. In
pass 2 the unit also rebuilds the residual ``e = y - H m`` one row a feed and
forms ``b`` from it.

The products of a row are spread over the 7 cycles of a slot. The unit holds
``U`` complex multiply units of four real multipliers each, 3 at ``Q = 1``
(12 multipliers) and 7 at ``Q = 2`` (28), and one more multiplier for the
prior term. The work of one feed is fixed:

- the residual of row ``t+Q``, ``2(2Q+1)`` complex products ``H m``
- the diagonal, ``2Q+1`` jobs that each square both antennas' taps of one row
- the off-diagonals, ``2Q(2Q+1)`` conjugate products
- ``b``, ``2(2Q+1)`` conjugate products of a tap and a residual

This comes to 21 unit jobs at ``Q = 1``, exactly 3 units over 7 phases, and 45
at ``Q = 2``, which leaves 4 of 49 unit phases idle.

Arithmetic
----------

Every sum of products is kept exact, and each value is rounded once, half up,
with saturation where it can overflow. The bit-accurate model
``model/icic_model/gram.py`` fixes the order of these steps.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Rounding
   * - residual ``e`` of a row and antenna
     - 18 bits, frac 12, signed
     - once per row, from ``y*2^k - sum H m``, saturated
   * - products and partial sums
     - exact, frac ``2*TAP_FRAC`` (Gram) or ``TAP_FRAC + 12`` (``b``)
     - none
   * - prior term ``sigma^2/v``
     - 25 bits, frac 16, unsigned
     - ``round(sigma^2 * R / 2^16)``
   * - ``a_diag``, ``a_off``, ``b``
     - as in Scilly-ICIC specification, Number formats
     - once, from the exact sum

The prior term uses ``R = 2^16`` in pass 1. In pass 2 it uses
``R = round(2^24/code)``, a table of 256 entries held as constants, and code
0 is read as code 1. A zero soft word, as the flush feeds carry, therefore
never divides by zero. The term joins the diagonal's exact sum before the
output rounding.

Saturation is built only where a value can reach it.

- ``a_diag`` can exceed its range only through the prior term (code 1 with a
  large ``sigma^2``), so only its upper limit is kept.
- Taps lie within +-2 at both ``Q``, so ``|A(t, t-k)| <= 16(2Q+1-k) <= 64``.
  That is well inside the +-128 of the format, and the off-diagonals carry no
  saturation.
- The residual stays inside +-32 at ``Q = 1``, but can reach +-48 at
  ``Q = 2``, so its saturation is kept for both.
- ``b`` saturates at both ``Q``.

A window uses only its own rows and columns. The unit keeps a live bit for
each window slot. Every product is enabled only when its row and both of its
columns are live, and ``feed_first`` clears the live bits of the older slots.
A tap that lands before the sweep's first step or on a flush feed therefore
adds nothing, whatever the register holds. Both operands of a disabled product
are forced to zero, so an unwritten register never reaches a sum, even in a
four-state simulation.

A downward sweep stores each column with its taps in reverse, so that within
the window a tap's position always counts along the sweep. In pass 1 the
residual products are disabled and ``e = y``.

Schedule
--------

Phases 0 and 1 of units ``0 .. 2Q`` rebuild the residual of row ``t+Q``, one
antenna a phase, one column per unit. The other jobs fill the remaining unit
phases in a fixed order: diagonal, off-diagonals by lag, then ``b`` with the
two terms of row ``t+Q`` last. Spare phases go at the front, so those two
terms always fall in phases 5 and 6 of the last unit, after that residual is
rounded. A run of one output's jobs on one unit is a part, with its own
accumulator. Parts are added at the end. At ``Q = 1`` the schedule is:

.. list-table::
   :header-rows: 1

   * - Phase
     - Unit 0
     - Unit 1
     - Unit 2
   * - 0
     - ``e``, antenna 0, column ``t``
     - ``e``, antenna 0, column ``t+1``
     - ``e``, antenna 0, column ``t+2``
   * - 1
     - ``e``, antenna 1, column ``t``
     - ``e``, antenna 1, column ``t+1``
     - ``e``, antenna 1, column ``t+2``
   * - 2
     - diagonal, row ``t-1``
     - ``A(t, t-1)``, antenna 1, row ``t-1``
     - ``b``, antenna 1, row ``t-1``
   * - 3
     - diagonal, row ``t``
     - ``A(t, t-1)``, antenna 1, row ``t``
     - ``b``, antenna 0, row ``t``
   * - 4
     - diagonal, row ``t+1``
     - ``A(t, t-2)``, antenna 0, row ``t-1``
     - ``b``, antenna 1, row ``t``
   * - 5
     - ``A(t, t-1)``, antenna 0, row ``t-1``
     - ``A(t, t-2)``, antenna 1, row ``t-1``
     - ``b``, antenna 0, row ``t+1``
   * - 6
     - ``A(t, t-1)``, antenna 0, row ``t``
     - ``b``, antenna 0, row ``t-1``
     - ``b``, antenna 1, row ``t+1``

The RTL computes this table, and the one for ``Q = 2``, from constant
functions of ``Q``, so the two builds share one text.

Pipeline
--------

Cycle 0 is the cycle in which ``feed_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - the window shifts, and noise, pass, emit flag and tag are taken
   * - 1 to 7
     - operand select of phases 0 to 6
   * - 2 to 8
     - multiply, each product as two halves split at the middle of its second operand
   * - 3 to 9
     - partial sums, and in cycles 3 and 4 the residual sums of antennas 0 and 1
   * - 4 and 5
     - residuals of row ``t+Q`` saturated and stored
   * - 1 to 4
     - prior term: taken, table read, multiplied, rounded
   * - 10
     - parts totalled, rounded and saturated into the row registers
   * - 11
     - ``row_valid``

A row therefore leaves 11 cycles after the feed that emits it. At the least
spacing of 7 cycles, the next feed writes the partial sums, the prior term and
the newest residual in the same edge at which the current feed reads them for
the last time. A shorter spacing corrupts rows, and the unit does not check
it.

The newest window slot is the extra register stage on the column read. The
column port drives only that slot through the swap for downward sweeps, so the
read registers of the column pair each drive one flop, and the fan-out to the
multipliers starts inside the unit.

Interface notes
---------------

- The soft store port is named ``soft_word``, because ``soft`` is a reserved
  word of SystemVerilog.
- The tone word holds antenna ``r`` in bits ``[32r+31:32r]``, I in the low
  half, as the whole-block model packs it.
- ``noise`` is taken with every feed, and the row uses the value of the feed
  that emits it. It must be the effective ``sigma^2``, at least 16.
- Feeds come at least 7 cycles apart. ``feed_pass`` and ``feed_down`` must
  stay constant through a sweep. Every sweep starts with ``feed_first``, and
  its first emitting feed gives ``row_first``.
- A sweep may be cut short. The next ``feed_first`` alone clears the window.
- ``rst_n`` clears the sequence, live bits and output flags. Rows in flight
  are lost, and the first feed after a reset must carry ``feed_first``.
- There is no backpressure. Every row is offered for one cycle.
- The unit's clock may stop 11 cycles after the last feed.

Verification
------------

``tests/unit/gram/run.sh`` runs every check below in about four seconds, and
fails unless each gives the expected outcome.

- ``check_model.py`` compares the model with dense floating-point ``A`` and
  ``b`` of 40-step windows at both ``Q``, both passes and both directions. It
  also checks that the comparison catches a model that reads the sweep the
  wrong way round.
- ``vectors.py`` builds sweeps from the model. The sweeps hold random columns,
  full taps at the window edges, padded tails of zero columns and tones, and
  extreme values that saturate ``a_diag``, ``b`` and (at ``Q = 2``) the
  residual. They run both passes and both directions, and most feeds come 7
  cycles apart, with random longer gaps. Two sweeps are cut short, one
  followed by ``feed_first`` alone and one by a reset in mid-sweep. Idle
  cycles carry inverted data.
- ``icic_gram_tb.sv`` compares every row bit for bit with the model. It checks
  that the latency is constant and that ``row_valid`` is never unknown after
  reset, and ends with ``BENCH PASS`` or ``BENCH FAIL``. It runs in two states
  and in four states.
- The same bench must fail on a copy of the ``Q = 1`` vectors with one wrong
  expected row.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Result
   * - model against dense reference
     - 8 cases
     - Gram entries within 0.71 LSB in pass 1 and 1.04 LSB in pass 2
   * - ``Q = 1``, two and four states
     - 3,573
     - 0 mismatched, latency 11, ``BENCH PASS``
   * - ``Q = 2``, two and four states
     - 1,737
     - 0 mismatched, latency 11, ``BENCH PASS``
   * - ``Q = 1`` with row 700 wrong
     - 3,573
     - 1 mismatched, ``BENCH FAIL`` as required

Timing and size
---------------

``tools/unit_timing.sh icic_gram build/unit-gram/syn rtl/icic_pkg.sv
rtl/icic_gram*.sv`` synthesizes the unit at SS with a 1,000 ps clock. The
``Q = 2`` run takes a copy of the package with ``Q = 2``, as the unit test
makes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``Q = 1``
     - ``Q = 2``
   * - cells
     - 26,264
     - 31,564
   * - registers
     - 3,325
     - 5,050
   * - cell area
     - 3,240 µm²
     - 4,078 µm²
   * - slack by the synthesis estimate of the layout
     - 0 ps (met)
     - 8 ps
   * - worst slack of the script's plain timing report
     - -114 ps (table read of the prior term)
     - -148 ps (the same path)

Synthesis gives up any spare time for area, so its estimate ends within a few
picoseconds of the clock. The plain report times the same netlist with ideal
clocks and wire loads from the fan-out, which the synthesis estimate does not
use, and it stays negative. Positive slack in that report is not reached. The
latest paths by the estimate are the multiply stage and the residual sum.
