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
     - test channels, QAM mapping, port quantization
     - none
   * - ``reference``
     - floating-point twin and the comparison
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
     - the model's own checks, 45 tests
     - 10 s
   * - ``python3 model/gen_cases.py``
     - writes the seven cases into ``tests/cases/``
     - 7 s
   * - ``python3 model/gen_cases.py --check``
     - compares the committed cases with a fresh run, fails on any difference
     - 7 s
   * - ``cd model && python3 -m icic_model.reference``
     - BER of both models on the test channels (options below)
     - about 1 min

The tests cover the window lists of 3,276 and 936 tones, the padding of the
last window, round trips of the tone, estimate, LLR, column and factor store
words, the 38.211 mapping, repeatable channels, the float soft symbols, a
noiseless channel detected without error at ``Q = 1`` and 2 in both models,
the gain of pass 2 where the banded model holds, the framing rules on every
error case, and the committed case files against their own counts and
against a fresh run of the generator. Each of the 45 tests was seen to fail
at least once, on 24 broken copies of the model and 9 damaged case files, and
none of these went unnoticed.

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
