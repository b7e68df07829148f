Substitution
============

The substitution (``icic_substitution``) runs the backward sweep of a window
over the factor store words that the factor engine wrote. For each step it
forms the posterior mean, the diagonal of the band of ``A^-1`` by Takahashi's
recursion, and the extrinsic mean ``xe`` and precision ``rho_e`` that the
demapper takes. Each lane has one. It takes a step every 7 cycles or more and
returns each result 19 cycles (``P + 17``) after its ``feed_valid``, with the
step's tag and pass. The ports are those of the Scilly-ICIC specification,
Substitution, except that the prior arrives on ``soft_word``, because
``soft`` is a SystemVerilog keyword. ``out_pass``, ``out_tag``, ``xe`` and
``rho_e`` hold their values only in the cycle in which ``out_valid`` is high.
The RTL is parameterized by ``Q`` and is tested at ``Q = 1`` and ``Q = 2``.

The model is ``substitution_sweep`` in ``model/icic_model/substitution.py``.

Arithmetic
----------

We keep the band of ``A^-1`` scaled by ``sigma^2`` from the start, as
``Sigma = sigma^2 A^-1``. Every diagonal entry then lies in ``[0, v]`` and
every entry within the band has a magnitude of at most ``v <= 1``, so one
fixed format holds them all. For step ``t``, with ``L(t+l, t)`` taken from the
word ``l`` steps later in the sweep:

- ``Sigma(t+k, t) = -sum_l Sigma(t+k, t+l) L(t+l, t)``, ``k, l = 1 .. P``,
  using ``Sigma(t+k, t+l) = conj(Sigma(t+l, t+k))`` above the diagonal
- ``Sigma(t, t) = sigma^2 r(t) - sum_k Re(conj(L(t+k, t)) Sigma(t+k, t))``
- ``x(t) = z(t) r(t) - sum_k conj(L(t+k, t)) x(t+k)``

Steps past the end of the sweep count as zero. ``x`` is ``A^-1 b`` without
the prior mean, so the recursion never adds ``m``.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Fraction
     - Rounding
   * - ``Sigma`` entries
     - 20, signed
     - 18
     - each sum once, half up, then saturated
   * - ``x``
     - 18, signed
     - 14
     - each sum once, half up, then saturated
   * - ``sigma^2 r`` and ``z r``
     - as above
     - as above
     - ``value * M`` shifted right by ``14 - E`` at ``Q = 1`` (``10 - E`` for
       ``z r`` at ``Q = 2``), half up, or left for a negative shift, then
       saturated

Products are exact, so the order of the terms inside a sum does not matter.
The new diagonal enters the recursion as saturated, before the clamp below.

Extrinsic values
----------------

With ``v = code/256`` from the soft store word in pass 2, and ``v = 1``
(``code = 256``) and ``m = 0`` in pass 1:

- ``p = Sigma(t, t)`` clamped to ``[0, v]``, and the gap ``g = v - p``
- ``xe = m + x v / g``, which equals ``(xp v - m p)/(v - p)`` with
  ``xp = m + x``
- ``rho_e = g / (p v)``

Both quotients come from one division rule: ``round(n / d)`` half up, limited
to 65,535, and 65,535 whenever ``n >> 16 >= d`` (which includes ``d = 0``).
For ``xe`` the division runs on ``|x * code| << 8`` over ``max(g, 1)``, the
sign of ``x * code`` is put back on the rounded magnitude (so halves round
away from zero), ``m << 2`` is added and the sum saturates to 16 bits. For
``rho_e`` it runs on ``g << 14`` over ``p * code``, so ``p = 0`` gives 65,535
and ``p = v`` gives 0. Where ``v - p`` is tiny, ``xe`` saturates and ``rho_e``
goes to zero, so the demapper sees a weak symbol rather than a wrong one.

Structure
---------

A step at ``Q = 1`` needs 24 real products in its sums: 3 for each part of
``Sigma(t+2, t)`` and ``Sigma(t+1, t)``, where the diagonal entries of
``Sigma`` are real, and 4 each for ``Sigma(t, t)`` and the two parts of
``x(t)``. These are seven dot products of at most ``2P = 4`` terms. One dot
product unit forms one of them a cycle, so the seven fill the slot. Five more
products (``z M`` in two parts, ``sigma^2 M`` and ``x * code`` in two parts)
share one 18 x 16 multiplier, ``p * code`` has a 19 x 9 multiplier of its own,
and three dividers take three quotient bits a cycle. The unit this replaces
had eight 20 x 18 multipliers.

.. list-table::
   :header-rows: 1

   * - Select phase
     - Dot product at ``Q = 1``
     - At ``Q = 2`` (two units)
   * - 0
     - ``Sigma(t+2, t)``, I
     - ``Sigma(t+2, t)``, I and Q
   * - 1
     - ``Sigma(t+2, t)``, Q
     - ``Sigma(t+3, t)``
   * - 2
     - ``Sigma(t+1, t)``, I
     - ``Sigma(t+4, t)``
   * - 3
     - ``Sigma(t+1, t)``, Q
     - ``Sigma(t+1, t)``
   * - 4, 5
     - ``x(t)``, I then Q
     - the same, unit 0
   * - 6
     - ``Sigma(t, t)``
     - the same, unit 0

An operation selects its operands in its phase, forms its tree in the next
and writes its result in the one after that. Term ``2(l-1)`` of every sum
multiplies by the real part of ``L(t+l, t)`` and term ``2l - 1`` by its
imaginary part, so each term keeps its multiplier for the whole step. The
feed loads these terms as radix-4 Booth digits. Each term also has a sign
that the operation selects. Every sum enters the tree negated, so
``Sigma(t+k, t) = round(-sum)`` needs no negation after it. For ``x`` and
``Sigma(t, t)`` the start value enters the tree scaled by ``2^L_FRAC``, with
``half - 1`` as the rounding constant, which gives ``start - round(sum)``
from one shift. The tree stops at three rows. The sum stage adds them,
shifts and saturates to 20 or 18 bits, and writes the state register of the
operation.

The recursion's loop runs through ``Sigma(t+1, t+1)``, the last value of
the step before. That step writes it at its phase 8, which is phase 1 of
the next step at the shortest spacing, and the next step selects it at
phase 2 (phase 3 at ``Q = 2``). ``Sigma(t+1, t)`` is written straight into
the band, because nothing of the step reads the older value after its own
selection. The rest of the band moves down one step at phase 4, and ``x`` at
the writes of its parts. A feed with ``feed_first`` loads zero terms and
zero older L entries, so every product of the first step is zero and its
shifts take in zeros. The recursion therefore needs no clear and no sweep
generation, and the last step of an older sweep may write its state while
the first step of the next one runs.

The reciprocal multiplier forms ``z M`` I and Q and ``sigma^2 M`` in phases
2 to 4. Each product is shifted by its exponent, rounded and saturated over
the next two phases, and reaches the tree of its sum as the start value. The
shift is one right shift of the product placed 17 bits up, and it clamps to
22 bits, which keeps every result that the saturation after it would not
change. In phases 7 and 8 the same multiplier forms ``x * code``, with ``x``
taken from the sum stage as it is written. These five uses fall on five
different phases of the slot.

The two ``xe`` dividers start at phase ``P + 8`` from a gap that is formed
straight from ``Sigma(t, t)``, and they round into a register of their own.
The ``rho_e`` divider starts a phase later, after ``p * code``, and takes the
first two of its three steps a cycle as one radix-4 step against ``d``,
``2d`` and ``3d``, so that its 28-bit loop holds two subtractions in series
instead of three. The steps of a divider never hold: its quotient is read in
the cycle before the next start or step changes it.

We also considered three-multiplier complex products. They save a real
product only where the two parts of one complex product are formed together
and share ``c(a + b)``. Here each part is a dot product of its own phase, and
the four products of the unit are busy in 24 of the 28 places of a slot. The
complex form would need both parts of a sum in one cycle, a second result
path and operands pre-added in the loop, so we kept four real products.

Pipeline
--------

``phase[k]`` is high ``k`` cycles after ``feed_valid``. At ``Q = 2`` the
extrinsic phases start ``P - 2`` cycles later, which keeps the latency at
``P + 17``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - 0
     - feed captured, step's L terms loaded as Booth digits, older L entries aged
   * - 0 to 6
     - dot product selections (table above), trees one phase later
   * - 2 to 4
     - ``z M`` I, Q and ``sigma^2 M``; start values two phases later
   * - 2 to 8
     - dot product results written
   * - 7, 8
     - ``x * code`` I and Q, held for the dividers
   * - ``P + 7``
     - clamp and gap, divisor of ``xe`` held
   * - ``P + 8``
     - ``p * code`` held; ``xe`` dividers start
   * - ``P + 9``
     - ``rho_e`` divider starts
   * - ``P + 15``
     - ``xe`` quotients rounded
   * - ``P + 16``
     - ``xe`` and ``rho_e`` registered
   * - ``P + 17``
     - ``out_valid``

Each unit of the pipeline serves a step in at most seven consecutive phases,
so the next step may enter 7 cycles later. Every register that a later step
overwrites is read by the earlier one before that. Steps closer than 7
cycles are not checked.

Verification
------------

``tests/unit/substitution/model_check.py`` compares the model with a
floating-point sweep on random banded systems (64 steps, ``sigma^2`` codes 16
to 20,000, pass 2 codes from 4 up). The unit's own error is measured against
a floating-point sweep on the same stored factor: the ``xe`` error in units of
the extrinsic standard deviation and the relative ``rho_e`` error.

.. list-table::
   :header-rows: 1

   * - Case
     - Own error, ``xe``
     - Own error, ``rho_e``
     - With the stored factor, ``xe``
   * - ``Q = 1``, pass 1
     - 0.0067
     - 0.0078
     - 0.016
   * - ``Q = 1``, pass 2
     - 0.0063
     - 0.0043
     - 0.028
   * - ``Q = 2``, pass 1
     - 0.0052
     - 0.0067
     - 0.44
   * - ``Q = 2``, pass 2
     - 0.0079
     - 0.0076
     - 0.46

The last column includes the rounding of ``L`` and ``z`` in the store word,
which at ``Q = 2`` keeps only 10 and 13 bits. At code 1 the gap ``v - p``
keeps only a few bits, and the relative ``rho_e`` error reached 0.076 in a
first draw, so the check draws codes from 4 up.

``tests/unit/substitution/run.sh`` runs the bench against the model: 40
sweeps of 1 to 256 steps, both passes, one in three with random store words
that reach the saturations. Steps come 7 to 11 cycles apart, with a pause of
40 cycles inside a sweep now and then, and sweeps follow each other without
a gap. The bench checks every result, its tag and pass, and the latency.

.. list-table::
   :header-rows: 1

   * - Run of ``run.sh``
     - Steps
     - Result
   * - ``Q = 1``, two states
     - 3,494
     - 0 errors, ``BENCH PASS``
   * - ``Q = 1``, one result bit flipped in the vectors
     - 3,494
     - 1 error, ``BENCH FAIL``
   * - ``Q = 2``, two states, on a package copy
     - 2,304
     - 0 errors, ``BENCH PASS``
   * - ``Q = 1``, four states
     - 3,494
     - 0 errors, ``BENCH PASS``

The lane bench (``tests/unit/lane/run.sh``) gives 27 passed and 0 failed
with this unit, and the top-level bench (``signoff run
signoff/scilly_icic.toml --only design,bench``) prints the same lines as with
the unit before it in every run, 0 wrong LLR beats among them.

Timing and area
---------------

``tools/unit_timing.sh icic_substitution build/unit-subst/syn rtl/icic_pkg.sv
rtl/icic_substitution_divider.sv rtl/icic_substitution.sv``, at ``Q = 1``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area
     - Synthesis estimate
     - Plain report, worst
   * - eight 20 x 18 multipliers
     - 18,958
     - 2,125
     - 2,192 µm²
     - met, 2 ps to spare
     - -101 ps (rho divider step)
   * - one dot product unit, as committed
     - 9,702
     - 1,339
     - 1,235 µm²
     - met, 1 ps to spare
     - -73 ps (select of the reciprocal shift)

The plain report times the netlist without the buffers that the estimate
expects on nets of high fan-out, and stays negative, as for the other units.

Synthesis trades all spare time for area, so the estimate at 1,000 ps always
sits at the clock. To compare the margins we ran the same synthesis by hand
with the clock at 850 ps and 800 ps, with gate orders 0 to 2 (the
``--seed`` of synthesis), which move a result by up to 2%. These runs are not
part of the repository.

.. list-table::
   :header-rows: 1

   * - RTL
     - Mean cells at 1,000 ps
     - 850 ps
     - 800 ps
   * - eight 20 x 18 multipliers
     - 19,081
     - missed by 16, 65 and 57 ps
     - missed by 48, 58 and 117 ps
   * - as committed
     - 9,735
     - met in all three
     - missed by 12 and 17 ps, met once

The latest paths at 800 ps are the dot product tree, from the Booth digits
and signs through seven adder levels, then the ``xe`` dividers and the
reciprocal multiplier.

We also synthesized the whole top at the 1,000 ps check clock on the
committed sources of the other units, once with the unit before and once with
this one. The top stays out of reach in both (by 152 ps and by 140 to 277 ps
over our runs, FLOW-042), and in that state the path that the summary names
moves between units with any small change. Its per-module estimate names the
Gram unit's and the factor engine's paths as the lane's latest, at -112 ps
with this unit. With the unit before, the factor engine and the old product
path were the lane's latest two, at -124 ps and -123 ps.

These changes were tried and left out:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``x * code`` on two 18 x 9 multipliers of its own
     - about 570 cells more than on the reciprocal multiplier
   * - divide ``2n + d`` by ``2d`` to drop the rounding adder
     - about 130 cells more, from the wider steps
   * - the divider's load taken into its first step
     - the start select enters the loop, and 850 ps missed by 106 ps
   * - the tree down to two rows
     - no fewer cells, and 850 ps missed by up to 71 ps

Open items
----------

- The plain timing report misses by 73 ps, on the select of the reciprocal
  shift.
- The whole top misses the check clock, and which unit holds its latest path
  changes from run to run.
- The three dividers take about 2,450 cells, a quarter of the unit (the
  same synthesis with them replaced by registers gives 7,292 cells on
  average).
- At ``Q = 2`` the unit is checked only in simulation, not synthesized.

Lane control relies on the following:

- a step comes at least ``SLOT`` cycles after the step before it
- its result comes ``P + 17`` cycles after ``feed_valid``, with its tag and
  pass, and the outputs hold only in the cycle of ``out_valid``
- a sweep starts with ``feed_first``, and the clock runs until the last
  result
- ``rst_n`` drops the steps in flight
