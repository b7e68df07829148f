Reference model
===============

The reference model of Scilly-ICIC is a Python package, ``icic_model``, in
``model/``. It has one module for each datapath unit, each exact to its RTL
unit down to the last rounding, and a block module that puts them together the
way the lanes do. The testbench's expected LLRs come from this model, so the
RTL is right when it matches the model bit for bit. A floating-point twin runs
the same windows and passes in numpy, and we use it to measure what the number
formats cost.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - RTL
   * - ``band``
     - band columns, estimate words, window list
     - ``icic_band_builder``, ``icic_tone_ingress``
   * - ``gram``
     - Gram row, ``b`` and the pass 2 rebuild ``y - H m``
     - ``icic_gram``
   * - ``factor``
     - ``L D L^H``, reciprocal, forward substitution, factor store word
     - ``icic_factor``, ``icic_reciprocal``
   * - ``substitution``
     - backward sweep, band of ``A^-1``, extrinsic mean and precision
     - ``icic_substitution``
   * - ``demapper``
     - max-log LLRs, port scaling, soft symbols
     - ``icic_demapper``, ``icic_soft_symbol``, ``icic_llr_egress``
   * - ``block``
     - whole symbol, stream framing, port words
     - ``scilly_icic``
   * - ``channel``
     - test channels, deep-fade symbols, QAM mapping, port quantization
     - none
   * - ``reference``
     - floating-point twin and the comparison
     - none
   * - ``l_range``
     - largest ``L``, clipped ``L`` terms and their effect on the port LLRs
     - none

``block.detect_symbol(tones, chest, settings, q)`` takes one symbol as the
block sees it, with ``tones[k]`` the received pair of antenna values and
``chest[k]`` the mean and slope pairs, for the ``N`` tones of the symbol.
Short symbols arrive already padded with zeros. It returns one port LLR beat
(eight 6-bit values) for each tone. For each window of the specification's
list (*Scilly-ICIC specification*, Windows and schedule) it runs:

- the band column of every tone, with zero columns and zero tones past
  ``N - 1``
- pass 1 upward: Gram sweep, factor sweep, backward substitution, then the
  demapper and the soft-symbol unit for every tone
- pass 2 downward with those soft symbols, so the column, tone and soft lists
  are reversed and the Gram unit is told the sweep runs down
- pass 2 backward substitution, its results put back in tone order, then the
  demapper and the port scaling

Each window delivers only its own tones (local 16 to 239, the first window from
0 and the last to ``N - 1``). The core uses ``NOISE`` as at least 16,
``VAR_FLOOR`` as at least 1 and ``TONES`` as at least 64, and the model does
the same. ``block.detect_llrs`` gives the internal 12-bit LLRs of both passes
for the comparison below.

Stream framing
--------------

``block.stream_model(west_beats, north_beats, configs)`` applies the rules of
*Scilly-ICIC specification*, Symbols and errors, to two lists of
``(first, symbol, data)`` beats and returns the east beats, one record per
detected symbol and the error flags raised. ``configs`` holds one
configuration snapshot for each symbol that starts, in order, and the count of
each symbol comes from its snapshot.

- Each stream first discards beats up to its first ``_first``, as after a core
  reset. This sets no error flag.
- When both streams stand at a ``_first``, the sign of the 4-bit difference of
  the symbol numbers decides. The stream that is behind drops beats up to its
  next ``_first`` and ``SYMBOL_SKIP`` is set.
- A ``_first`` before the count is reached pads the rest of the symbol with
  zeros on that stream only. Beats past the count are dropped up to the next
  ``_first``.
- A stream that ends inside a symbol is an error of the input lists, because
  the block would wait for the missing beats.

A symbol whose beats are discarded has no snapshot and no entry in a case's
symbol table. We chose this because the snapshot is taken when a symbol
starts, and a discarded symbol never starts.

Running
-------

Every command runs from the checkout with ``python3`` (3.11, numpy, pytest)
and uses at most two processes of one thread.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
     - Time
   * - ``python3 -m pytest -q model/test_model.py``
     - the model's own checks, 63 tests
     - 20 s
   * - ``python3 model/gen_cases.py``
     - writes the seven cases into ``tests/cases/``
     - 7 s
   * - ``python3 model/gen_cases.py --check``
     - compares the committed cases with a fresh run, fails on any difference
     - 7 s
   * - ``cd model && python3 -m icic_model.reference``
     - BER of both models on the test channels (options below)
     - about 1 min
   * - ``cd model && python3 -m icic_model.l_range``
     - range of ``L`` on the test channels and the bench's cases at both ``Q``
     - 3 min

The tests cover the window lists of 3,276 and 936 tones, the padding of the
last window, round trips of the tone, estimate, LLR, column and factor store
words, the 38.211 mapping, repeatable channels, the float soft symbols, a
noiseless channel detected without error at ``Q = 1`` and 2 in both models,
the gain of pass 2 where the banded model holds, the framing rules on every
error case, and the committed case files against their own counts and
against a fresh run of the generator. Each of the 45 tests was seen to fail
at least once, on 24 broken copies of the model and 9 damaged case files, and
none of these went unnoticed. The 13 tests added for ``Q = 2`` cover its
formats and the study settings, the count of clipped ``L`` terms, a rail code
that is not a clip, the three handlings of ``L``, the deep-fade symbol and its
clipped ``L`` at both ``Q``, and the reading of a case's files. Each of them
failed on at least one of 20 broken copies of the model, and every copy was
caught (run ``mut1``, ``runs/q2/model/mut1.py``).

Test channels
-------------

A Doppler channel has a few paths to two antennas. Each path has its own
Rayleigh gain on each antenna and its own Doppler shift ``f_D cos(theta)``
with a uniform angle. The channel of every tone is fitted by a straight line
across the useful symbol (mean and slope, at the FFT's own samples), and the
received tones are made from that linear model with the exact leakage of every
tone into every other one, not only the ``Q`` nearest.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - FFT size, spacing
     - 4,096, 30 kHz
   * - path delays
     - 0, 110, 250, 420, 640 and 950 ns
   * - power profile
     - exponential, 300 ns decay
   * - mean channel power
     - 0.5 on each antenna
   * - normalized Doppler ``f_D T``
     - 0.030 (3.5 GHz carrier, 280 km/h closing speed)
   * - SNR
     - mean channel power over the noise variance, on each antenna
   * - estimation error
     - complex Gaussian, variance 0.1 sigma^2 on the mean and 1.2 sigma^2 on the slope
   * - symbols
     - random bits, 3GPP TS 38.211 clause 5.1 mapping, unit mean energy
   * - port values
     - rounded and saturated to ``y`` frac 12 and ``h``, ``s`` frac 10

Every draw comes from a seeded generator, so a run is repeatable. The
``NOISE`` register of a case is the noise variance that made it, in frac 16.

A second, synthetic channel (``--channel band``) has independent Rayleigh taps
on every tone, slopes of rms 0.7 per component and leakage only into the ``Q``
nearest tones. It is harsher than any real channel and exists to show what
pass 2 cancels where the banded model holds exactly.

Fixed-point loss
----------------

The comparison feeds both models the same port values and counts hard
decisions of the internal LLRs (a zero LLR counts as half an error). The
one-tap column is the float model with ``Q = 0``, which ignores ICI. The last
column is the share of bits on which the two models decide differently.

Doppler channel, 256QAM, six 3,276-tone symbols a point
(``python3 -m icic_model.reference --q 1 2 --snr 24 28 32 --symbols 6``):

.. list-table::
   :header-rows: 1

   * - Q
     - SNR (dB)
     - One-tap
     - Pass 1 float
     - Pass 1 fixed
     - Pass 2 float
     - Pass 2 fixed
     - Decisions differ
   * - 1
     - 24
     - 3.37e-2
     - 3.02e-2
     - 3.02e-2
     - 3.01e-2
     - 3.02e-2
     - 6.2e-4
   * - 1
     - 28
     - 1.64e-2
     - 1.16e-2
     - 1.16e-2
     - 1.16e-2
     - 1.16e-2
     - 2.5e-4
   * - 1
     - 32
     - 9.86e-3
     - 4.70e-3
     - 4.71e-3
     - 4.71e-3
     - 4.71e-3
     - 9.5e-5
   * - 2
     - 24
     - 3.37e-2
     - 2.93e-2
     - 2.97e-2
     - 2.94e-2
     - 2.94e-2
     - 2.8e-3
   * - 2
     - 28
     - 1.64e-2
     - 1.05e-2
     - 1.08e-2
     - 1.05e-2
     - 1.05e-2
     - 2.3e-3
   * - 2
     - 32
     - 9.86e-3
     - 3.42e-3
     - 3.93e-3
     - 3.44e-3
     - 3.85e-3
     - 1.4e-3

Synthetic band channel, 16QAM, two 3,276-tone symbols a point
(``python3 -m icic_model.reference --q 1 2 --snr 14 17 --symbols 2 --modulation 1 --channel band``):

.. list-table::
   :header-rows: 1

   * - Q
     - SNR (dB)
     - Pass 1 float
     - Pass 1 fixed
     - Pass 2 float
     - Pass 2 fixed
   * - 1
     - 14
     - 1.08e-2
     - 1.08e-2
     - 8.89e-3
     - 8.87e-3
   * - 1
     - 17
     - 2.90e-3
     - 2.94e-3
     - 2.06e-3
     - 2.04e-3
   * - 2
     - 14
     - 1.03e-2
     - 1.03e-2
     - 8.01e-3
     - 7.92e-3
   * - 2
     - 17
     - 2.79e-3
     - 3.03e-3
     - 1.87e-3
     - 1.87e-3

What we read from these runs:

- At ``Q = 1`` the fixed-point model loses nothing that the counts can show.
  Its BER is within 0.5% of the float model's, and one bit in 10,000 is
  decided differently at 32 dB.
- At ``Q = 2`` the narrower formats cost about 0.4 dB at 32 dB on 256QAM (the
  fixed BER of 3.85e-3 lies 0.4 dB up the float curve between 28 and 32 dB).
  At 24 dB the loss is within the counts. The loss comes from ``z`` (13 bits,
  frac 8). The same run on a copy of the model with only ``z`` widened to
  17 bits gives 3.41e-3. With ``z`` at 17 bits and ``L`` at 9 bits, which
  keeps the 128-bit factor store word, it gives 3.43e-3.
- Modelling the ICI in the band is what gains on the Doppler channel. At
  32 dB the one-tap BER of 9.9e-3 falls to 4.7e-3 at ``Q = 1`` and 3.4e-3 at
  ``Q = 2``.
- Pass 2 gains nothing measurable on the Doppler channel, at ``f_D T`` of
  0.030 and also of 0.1 (``--doppler 0.1 --snr 28 --symbols 4``: 5.49e-2
  after both passes at ``Q = 1``). Pass 1 already solves the banded system
  jointly, and the leakage that is left comes from tones beyond ``Q``, which
  neither pass models. On the band channel, where all the leakage lies within
  ``Q``, pass 2 removes 18 to 38% of the errors in both models.

Limits
------

- In release 1.1's format the precision ``rho_e`` saturates at 1,024 (16
  bits, frac 6). In the Doppler run above, the float pass 1 precision lies
  beyond that on 11% of the tones at 24 dB, 42% at 28 dB and 81% at 32 dB (the
  run's last column). Clipping does not change a hard decision, so the BER
  does not show it, but it scales the LLRs of strong tones down against weak
  ones and so costs a soft decoder part of its gain. ECO 1 removes this limit
  (next section).
- The truth of the test channels is the linear model of each tone. Curvature
  of the channel across the symbol is not modelled.
- A point at the highest SNR carries a few hundred errors, so its BER alone
  is known to about 5%. Both models see the same channels, so their
  difference is far better known. The share of differing decisions bounds it.

Formats of ``rho_e``
--------------------

``formats.RHO_FORMAT`` selects the format of ``rho_e`` in the bit-accurate
model: ``release`` (release 1.1, the default in this tree), ``eco1`` (an
exponent bit over a 16-bit mantissa, the default in the ECO's patched copy)
or ``unbounded`` (frac 6 with no limit, for measurement). The testbench cases
of release 1.1 are written in ``release``, and the ECO's own cases in
``eco1``. ``python3 -m icic_model.precision`` runs the three on the same
symbols and counts clipped tones and the port LLRs that differ. The
specification's section ECO 1 gives its table (run ``prec1``).

The BER tables above, run again in each format (run ``ber1``, the same
commands with ``--rho-format release`` and ``--rho-format eco1``), differ only
in these cells:

.. list-table::
   :header-rows: 1

   * - Point
     - Column
     - Release 1.1
     - ECO 1
   * - Doppler, ``Q = 1``, 32 dB
     - decisions differ
     - 9.54e-5
     - 8.90e-5
   * - Doppler, ``Q = 2``, 32 dB
     - pass 2 fixed
     - 3.85e-3
     - 3.84e-3
   * - Doppler, ``Q = 2``, 32 dB
     - decisions differ
     - 1.43e-3
     - 1.44e-3

Every other cell of both tables, the band channel's included, is the same in
both formats, so no BER is worse with ECO 1. The share of decisions that
differ from the float model rises by one in 10^5 at ``Q = 2``, 32 dB, which is
about two bits of the point's 157,248, while the fixed BER there falls. Hard
decisions are not what ECO 1 changes. Its gain is in the size of the LLRs of
strong tones, which the clipping table of the specification measures.

Formats at ``Q = 2``
--------------------

The derivative at ``Q = 2`` keeps the memories of the released level, so its
formats are bounded by two words:

- The band column word holds 2 antennas x 5 taps x 2 x 12 bits, which is 240
  of its 256 bits. A 13-bit tap would need 260, so the tap stays at 12 bits
  (frac 10).
- The factor store word holds ``M`` (16), ``E`` (6), ``z`` (2 x ``Z_W``) and
  four ``L`` terms (8 x ``L_W``) in 128 bits. Every 4 bits given to ``z``
  take 1 bit from ``L``, so the choices are ``z`` 13 with ``L`` 10, ``z`` 17
  with ``L`` 9 and ``z`` 21 with ``L`` 8.

We chose ``z`` at 17 bits (frac 12) and ``L`` at 9 bits (frac 6, so
``|L| < 4``), which are the formats of ``formats.band(2)`` and of the
derivative's package. Every run below uses ECO 1's format of ``rho_e``.
``reference`` and ``l_range`` take ``--q2-z-width`` and ``--q2-l-frac`` to
move these formats for a study. ``Q = 1`` is not affected by either option.

Pass 2 BER before and after, Doppler channel, 256QAM, six 3,276-tone symbols a
point (runs ``q2fmt1`` and ``q2fmt4``). The ``Q = 1`` fixed and ``Q = 2``
float columns come from ``q2fmt4``, and the float model is the same in both
runs. The percentages compare the ``Q = 2`` fixed BER with the float BER.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - ``Q = 1`` fixed
     - ``Q = 2`` float
     - ``Q = 2`` fixed, ``z`` 13 / ``L`` 10
     - ``Q = 2`` fixed, ``z`` 17 / ``L`` 9
   * - 24
     - 3.025e-2
     - 2.936e-2
     - 2.940e-2 (+0.1%)
     - 2.939e-2 (+0.1%)
   * - 28
     - 1.159e-2
     - 1.046e-2
     - 1.049e-2 (+0.3%)
     - 1.042e-2 (-0.4%)
   * - 32
     - 4.706e-3
     - 3.440e-3
     - 3.841e-3 (+11.7%)
     - 3.437e-3 (-0.1%)

The same for the band channel, 16QAM, six symbols a point (runs ``q2fmt1``
and ``q2fmt4``). The band channel's leakage reaches ``Q`` tones, so the
``Q = 1`` column comes from other channels than the ``Q = 2`` columns.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - ``Q = 1`` fixed
     - ``Q = 2`` float
     - ``Q = 2`` fixed, ``z`` 13 / ``L`` 10
     - ``Q = 2`` fixed, ``z`` 17 / ``L`` 9
   * - 14
     - 8.502e-3
     - 7.631e-3
     - 7.638e-3 (+0.1%)
     - 7.714e-3 (+1.1%)
   * - 17
     - 1.876e-3
     - 1.603e-3
     - 1.583e-3 (-1.2%)
     - 1.615e-3 (+0.7%)

The commands were ``python3 -m icic_model.reference --q 1 2 --snr 24 28 32
--symbols 6 --rho-format eco1`` and ``python3 -m icic_model.reference --q 1 2
--snr 14 17 --symbols 6 --modulation 1 --channel band --rho-format eco1``,
with ``--q 2 --q2-z-width 13`` for ``q2fmt1``.

The point of ``L`` was swept with ``--q2-l-frac`` (runs ``q2fmt2``, and
``q2fmt3`` for ``z`` 21 with ``L`` 8 at frac 5) on the same two tables:

.. list-table::
   :header-rows: 1

   * - ``L`` format
     - Range
     - Worst pass 2 point against float
     - ``L`` terms clipped on the tables
   * - 9 bits, frac 4
     - 16
     - +23% (band, 17 dB)
     - 0
   * - 9 bits, frac 5
     - 8
     - +2.3% (band, 14 dB)
     - 0
   * - 9 bits, frac 6
     - 4
     - +1.1% (band, 14 dB)
     - 0
   * - 9 bits, frac 7
     - 2
     - +0.2% (Doppler, 28 dB)
     - 6 (band, ``|L|`` up to 2.48)
   * - 9 bits, frac 8
     - 1
     - +0.9% (Doppler, 32 dB)
     - 391 (band)
   * - 8 bits, frac 5 (``z`` 21)
     - 4
     - +2.7% (band, 17 dB)
     - 0

What we read from these runs:

- ``z`` 13 (frac 8) costs 12% at 32 dB on 256QAM, as before ECO 1. The
  largest ``|z|`` is 9.0 (the strong case) and 7.3 on the band channel, so
  ``z`` needs its range of 16. At 17 bits that leaves frac 12, and ``z``
  never clipped.
- With ``z`` at 17 bits, the precision of ``L`` decides. Frac 5 and below
  miss the 2% of the float model on the band channel. Frac 6 meets it at
  every point with 0.9% to spare, and it clips no ``L`` on either table or
  on any case of the bench (next section).
- Frac 7 gains about 1% more but clips ``L`` on the band channel, where
  ``|L|`` reaches 2.5. A deep fade needs a range of 32 (frac 3), which the
  trend of frac 4 and 5 rules out. So we keep 2 integer bits.
- Every ``Q = 2`` point is better than ``Q = 1`` at the same point after
  pass 2.
- The fixed pass 1 BER at ``Q = 2`` lies well above the float one (3.84e-3
  against 3.42e-3 on the Doppler channel at 32 dB, 3.39e-3 against 2.37e-3 on
  the band channel at 17 dB). Frac 7 cuts this loss to about 2% and 11%.
  Pass 1 LLRs only make the soft symbols, and pass 2 recovers the loss, but
  a derivative with a single pass would see it.

The largest ``rho_e`` of the fixed model in either pass is 14,563 on the
Doppler channel (32 dB), 726 on the band channel (17 dB), 23,830 on the band
channel at 32 dB and 23,767 in the strong case, all at ``Q = 2``. ECO 1's
format holds 65,535, and no tone was clipped in either pass at either ``Q``
on any run of this section or the next.

Range of ``L``
--------------

An ``L`` term is ``u / d`` of the older row, so it grows without bound when
the pivot ``d`` of a tone in a deep fade is small beside a strong neighbour.
The formats hold ``|L| < 4`` at both ``Q`` (18 bits frac 15 and 9 bits frac
6), and a larger term is clamped. ``channel.make_fade_symbol`` makes a Doppler
symbol in which one tone in the middle of every window (tones 112, 336 and on
in steps of 224, ``channel.fade_tones``) has zero means on both antennas and
slopes whose leakage taps are 0.02 and 0.01, and the tone above it has unit
means. The estimates of these two tones are exact. Its port beats are built
as for every other case, from the symbol's ``tones`` and ``chest`` lists with
``block.pack_tone`` and ``band.pack_chest``.

``python3 -m icic_model.l_range --q 1 2`` runs the fixed model on every table
point, on the fade symbol at 32 dB (six symbols, 90 faded tones) and on the
bench's cases as the block frames them (run ``d2count2``). A further run at
32 dB on the band channel (``--kind band --snr 32 --symbols 30``, run
``d2count3``) looks for clipping on independent Rayleigh means. A term is
counted in every sweep that computes it, so both passes and both windows of
an overlap count.

.. list-table::
   :header-rows: 1

   * - Run kind
     - Tones
     - Largest ``|L|``, ``Q = 1``
     - Clipped ``L``, ``Q = 1``
     - Largest ``|L|``, ``Q = 2``
     - Clipped ``L``, ``Q = 2``
   * - Doppler, 24, 28, 32 dB
     - 58,968
     - 0.27
     - 0
     - 0.27
     - 0
   * - band, 14, 17 dB
     - 39,312
     - 2.76
     - 0
     - 2.48
     - 0
   * - band, 32 dB
     - 98,280
     - 6.61
     - 1
     - 4.09
     - 1
   * - deep fade, 32 dB
     - 19,656
     - 33.6
     - 110
     - 28.6
     - 144
   * - ``workload``
     - 13,104
     - 0.09
     - 0
     - 0.09
     - 0
   * - ``widths``
     - 1,556
     - 0.20
     - 0
     - 0.19
     - 0
   * - ``small``
     - 3,744
     - 0.18
     - 0
     - 0.19
     - 0
   * - ``config``
     - 1,400
     - 0.17
     - 0
     - 0.17
     - 0
   * - ``mismatch``
     - 936
     - 0.10
     - 0
     - 0.09
     - 0
   * - ``tone_short``
     - 1,872
     - 0.08
     - 0
     - 0.08
     - 0
   * - ``chest_long``
     - 1,872
     - 0.19
     - 0
     - 0.19
     - 0
   * - ``strong``
     - 1,872
     - 0.07
     - 0
     - 0.06
     - 0

Only the deep fades and one tone in 98,280 on the band channel at 32 dB clip
``L``, at either ``Q``. The Doppler channel fits a smooth channel across
tones, so a zero-mean tone beside a unit-mean one does not arise there.

To see what a clipped term does, ``l_range`` runs every window with a rail
code again with ``L`` unbounded (``formats.L_FORMAT = "unbounded"``) and with
an erasure (``"erase"``: the substitution unit sets ``rho_e`` to 0 for a tone
whose ``L(t+l, t)`` reads a rail code, which needs no bit of the store word).
On the deep-fade symbols (run ``d2count2``):

.. list-table::
   :header-rows: 1

   * - Handling
     - Q
     - Tones off by more than one step
     - Port LLRs off by more than one step
     - Pass 2 BER
     - Full-scale LLRs of the wrong sign
   * - unbounded
     - 1
     - reference
     - reference
     - 6.677e-3
     - 4
   * - clamp (RTL)
     - 1
     - 90
     - 168
     - 6.706e-3
     - 4
   * - erasure
     - 1
     - 112
     - 244
     - 7.186e-3
     - 8
   * - unbounded
     - 2
     - reference
     - reference
     - 5.555e-3
     - 2
   * - clamp (RTL)
     - 2
     - 167
     - 486
     - 5.816e-3
     - 9
   * - erasure
     - 2
     - 206
     - 493
     - 6.086e-3
     - 21

The single clipped term on the band channel at 32 dB moved no port LLR by more
than one step at either ``Q`` under the clamp. The erasure moved one tone at
``Q = 2``.

What we read from these runs:

- Clipping is real at both levels but confined to tones beside a deep fade.
  At ``Q = 1`` (the released level) it costs 0.4% of BER on the fade symbols
  and adds no full-scale wrong LLR. At ``Q = 2`` it costs 4.7% there, with 7
  more full-scale wrong LLRs among 157,248 bits.
- At ``Q = 2`` 167 tones moved for 90 faded tones, so the wrong point of a
  faded tone reaches its neighbours through the backward sweeps. At ``Q = 1``
  90 tones moved.
- An erasure makes every figure worse, at both ``Q``. It also takes away the
  faded tone's pass 1 soft symbol, which pass 2 would have used. We
  therefore keep the clamp and do not propose the erasure.
- A handling that keeps ``L d = u`` exact, such as a floor on the pivot when
  a term would clip, would treat the faded tone as an extra prior instead of
  corrupting the sweep. It is not modelled here.
