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
``soft`` is a SystemVerilog keyword. The RTL is parameterized by ``Q`` and is
tested at ``Q = 1`` and ``Q = 2``.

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

Steps past the end of the sweep count as zero, and ``feed_first`` clears the
recursion. ``x`` is ``A^-1 b`` without the prior mean, so the recursion never
adds ``m``.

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
sign of ``x`` is put back on the rounded magnitude (so halves round away from
zero), ``m << 2`` is added and the sum saturates to 16 bits. For ``rho_e`` it
runs on ``g << 14`` over ``p * code``, so ``p = 0`` gives 65,535 and ``p = v``
gives 0. Where ``v - p`` is tiny, ``xe`` saturates and ``rho_e`` goes to zero,
so the demapper sees a weak symbol rather than a wrong one.

Pipeline
--------

``phase[k]`` is high ``k`` cycles after ``feed_valid``. The recursion shares
``P`` complex multipliers. Each selects its operands into registers in one
phase, forms its four real products in the next and combines them, with the
conjugation given by a mode, in the one after that.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - 0
     - store word, prior and tag captured; L history shifted, or cleared on ``feed_first``
   * - 1 to ``P``
     - level 1 operands, columns ``P`` down to 1, so that ``Sigma(t+1, t+1)``
       of the step before is read last
   * - ``P + 1``
     - operands ``z * M`` and ``sigma^2 * M``
   * - ``P + 2``
     - operands ``conj(L) * x``
   * - ``P + 3``
     - new column rounded and shifted into the band; level 2 operands
   * - ``P + 4``, ``P + 5``
     - exponent shift and rounding of ``z r`` and ``sigma^2 r``; mean and level 2 sums
   * - ``P + 6``
     - ``Sigma(t, t)`` and ``x(t)`` formed and written to the recursion
   * - ``P + 7``, ``P + 8``
     - clamp and gap; products by the code
   * - ``P + 9`` to ``P + 16``
     - three dividers, three quotient bits a cycle; result registered
   * - ``P + 17``
     - ``out_valid``

The multipliers are busy from operand selection to product in phases 1 to
``P + 4``, so the next step may enter 7 cycles later for ``P`` up to 4. A step
reads ``Sigma(t+1, t+1)`` at phase ``P``. Its predecessor writes it at its own
phase ``P + 6``, which is phase ``P - 1`` of the step at the shortest spacing.
Steps closer than 7 cycles are not checked.

After a ``feed_first`` the last step of the older sweep still writes the
recursion state at its phase ``P + 6``, inside the new sweep's first step.
Each step carries a sweep generation bit, and a state write whose generation
is not the current one is dropped.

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
that reach the saturations. Steps come 7 to 11 cycles apart and sweeps follow
each other without a gap. All 3,494 steps at ``Q = 1`` and 2,304 at ``Q = 2``
match bit for bit at the fixed latency. The same bench on a vector file with
one flipped result bit ends with BENCH FAIL.

Timing and area
---------------

``tools/unit_timing.sh icic_substitution build/unit-subst/syn-icic_substitution
rtl/icic_pkg.sv rtl/icic_substitution_divider.sv rtl/icic_substitution.sv``,
at ``Q = 1``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Registers
     - Area
     - Synthesis estimate
     - Plain report, worst
   * - 18,958
     - 2,125
     - 2,192 µm²
     - met, 2 ps to spare
     - -101 ps (rho divider step)

The plain report times the netlist without the buffers that the estimate
expects on nets of high fan-out, and stays negative, as for the other units.

Open items
----------

- The plain timing report misses by 101 ps.
- The unit takes about 19,000 cells a lane, of which the eight 20 x 18
  multipliers are most. A three-multiplier complex product, or one multiplier
  fewer for ``Q = 1`` at a longer recursion, would save a quarter of that.
- The lane must connect the prior to ``soft_word``.
