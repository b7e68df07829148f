Scilly-ICIC specification
=========================

Scilly-ICIC is a sliding-window banded MMSE detector with soft inter-carrier
interference (ICI) cancellation for a vehicle 5G NR modem. It equalizes one
spatial layer received on two antennas, so that the modem can hold its links at
highway closing speeds. The modem carries one block per component carrier.

Per OFDM symbol the block takes up to 3,276 received tones from the FFT and the
channel estimator's mean and slope for each tone. It detects the symbol twice
over sliding windows of 256 tones, cancels ICI in the second pass with soft
symbols from the first, and sends max-log LLRs to the decoder.

The level is implemented flat as ``scilly_icic`` in ASAP7, closed at 900 MHz at
the SS corner (0.63 V, 100 C) with the automotive aging derates. The interface
is specified in the interface note (Scilly-ICIC interface), and the review of the plan is kept in
the design review.

.. contents::
   :local:
   :depth: 1

Algorithm
---------

For tone ``k`` and antenna ``r`` the channel across the symbol is
``h_r[k] + s_r[k]*(t/T - 1/2)``, with ``t`` running over the useful symbol time
``T``. The mean ``h`` and the slope ``s`` come from the channel estimator. The
DFT of the linear term makes tone ``j`` leak into tone ``j+d`` with the weight
``c_d*s_r[j]``, where ``c_d = j/(2*pi*d)`` for ``0 < |d| <= Q`` and zero beyond.
Column ``j`` of the channel matrix ``H_r`` therefore depends only on tone
``j``'s own estimate:

.. list-table::
   :header-rows: 1

   * - Row
     - ``H_r[row, j]``
   * - ``j``
     - ``h_r[j]``
   * - ``j+d``
     - ``j*gamma_d*s_r[j]``, ``gamma_d = 1/(2*pi*d)``

We keep ``Q`` as the package parameter ``icic_pkg::Q``. It is 1 by default and
may be 1 or 2. The Gram matrix then has the bandwidth ``P = 2Q``.

Both passes solve the same banded system over a window, with a Gaussian prior
of mean ``m`` and variance ``v`` on each symbol:

- ``A = sum_r H_r^H H_r + sigma^2 * diag(1/v)``, where
  ``A[a, b] = sum_n conj(H[n, a]) * H[n, b]``
- ``b = sum_r H_r^H (y_r - H_r m)``
- ``x = m + A^-1 b``, with the posterior variance ``sigma^2 * [A^-1]_ii``

Pass 1 uses ``m = 0`` and ``v = 1``. Pass 2 takes ``m`` and ``v`` from the
soft symbols of pass 1. Each pass removes the tone's own prior before
demapping. With the posterior mean ``xp`` and variance ``p``, the extrinsic
values are

- ``ve = p*v / (v - p)``, handed on as the precision ``rho_e = 1/ve``
- ``xe = (xp*v - m*p) / (v - p)``

A window uses only its own rows and columns of ``H``. Taps of a column that
fall on a row outside the window are dropped.

The matrix is factored as ``A = L D L^H`` in the order of the sweep, with the
forward result ``z = L^-1 b``. In the sweep, step ``t`` is a tone, and
``u(t, t-k)`` is ``L(t, t-k)*d(t-k)``:

- ``u(t, t-P) = A(t, t-P)``, and for ``k = P-1`` down to 1,
  ``u(t, t-k) = A(t, t-k) - sum_{l>k} u(t, t-l) * conj(u(t-k, t-l)) * r(t-l)``
- ``L(t, t-k) = u(t, t-k) * r(t-k)``
- ``d(t) = A(t, t) - sum_k |u(t, t-k)|^2 * r(t-k)`` and ``r(t) = 1/d(t)``
- ``z(t) = b(t) - sum_k L(t, t-k) * z(t-k)``

The stored, saturated ``L`` enters only ``z`` and the backward sweep.

The backward sweep runs the other way and gives ``x = L^-H D^-1 z``. The band
of ``S = A^-1`` follows from Takahashi's recursion, which needs only the
entries of ``S`` within the band:

- ``x(t) = z(t)*r(t) - sum_k conj(L(t+k, t)) * x(t+k)``
- ``S(t+k, t) = -sum_l S(t+k, t+l) * L(t+l, t)``, for ``k, l`` in ``1..P``
- ``S(t, t) = r(t) - sum_k conj(L(t+k, t)) * S(t+k, t)``

The critical loop is the pivot recursion: ``d(t) = a(t) - |u(t, t-1)|^2 *
r(t-1)`` followed by ``r(t) = 1/d(t)``. The terms ``a(t)`` (the diagonal less
the older pivots' terms) and ``u(t, t-1)`` depend only on pivots two or more
steps back, so they are ready early. The loop has seven registered steps and
fits the 7-cycle slot:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1, 2
     - ``g = |u(t, t-1)|^2`` times the mantissa of ``r(t-1)``, ``g`` pre-shifted by its exponent
   * - 3
     - subtract from ``a(t)``
   * - 4
     - leading-zero count and normalize ``d(t)``
   * - 5
     - table read of seed and slope on the top mantissa bits
   * - 6, 7
     - seed minus slope times the low bits gives the mantissa of ``r(t)``, the exponent is ``-e``

Variances are floored at the register value ``VAR_FLOOR``, so ``1/v`` stays in
range. The noise variance has a positive minimum and the reciprocal saturates,
so a padded or zero channel never divides by zero.

Number formats
--------------

Every value is a two's complement or unsigned integer times a power of two.
Rounding is half up (add half an output LSB, then shift right arithmetically)
and every narrowing saturates, unless a unit's section says otherwise. The
bit-accurate model in ``model/`` is the reference for the order of operations
inside each unit.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Fraction
     - Note
   * - ``y`` (tone)
     - 16
     - 12
     - I and Q, signed
   * - ``h``, ``s``
     - 12
     - 10
     - I and Q, signed
   * - band tap
     - 20
     - 18
     - 12 and 10 at ``Q = 2``
   * - ``gamma_d``
     - --
     - 12
     - ``round(2^12 / (2*pi*d))``, 652 and 326
   * - Gram entries
     - 24
     - 16
     - diagonal unsigned, others signed
   * - ``b``
     - 24
     - 16
     - signed
   * - reciprocal
     - 16+6
     - --
     - ``r = M/2^16 * 2^E``, ``2^15 <= M < 2^16``
   * - ``L``
     - 18
     - 15
     - 9 and 6 at ``Q = 2``
   * - ``z``
     - 17
     - 12
     - the same at ``Q = 2``
   * - soft mean ``m``
     - 12
     - 10
     - I and Q, signed
   * - variance code
     - 8
     - --
     - ``v = code/256``, at least ``VAR_FLOOR``
   * - ``xe``
     - 16
     - 12
     - I and Q, signed
   * - ``rho_e``
     - 16
     - 6
     - unsigned (ECO 1 adds an exponent bit)
   * - LLR, inside
     - 12
     - 4
     - nats, signed
   * - LLR, port
     - 6
     - --
     - ``round(LLR * LLR_SCALE / 256)``, +-31
   * - ``sigma^2``
     - 16
     - 16
     - unsigned, at least 16 LSB

Memory words
------------

All twelve memories are the kit's single-port fakeram macros, behind the
wrappers ``icic_sram_256x64``, ``icic_sram_256x128`` and ``icic_sram_256x32``.
A wrapper registers the read data at the macro's pins, so data comes two
cycles after the address. Inputs are gated off while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
   * - tone bank
     - 4
     - ``tone_data`` as received (two per lane, ping-pong by window)
   * - column store
     - 4
     - band column, 240 bits in a pair read as 256 (a pair per lane)
   * - factor store
     - 2
     - ``{L(P) .. L(1), z, E, M}``, 128 bits (one per lane)
   * - soft store
     - 2
     - ``{code, m_q, m_i}``, 32 bits (one per lane)

The band column holds tap ``k = r*(2Q+1) + (d+Q)`` for antenna ``r`` and row
offset ``d`` in bits ``[2*TAP_W*k +: 2*TAP_W]``, with I in the low half. The
factor store word holds ``M`` in bits 15:0, ``E`` in 21:16, ``z`` (I then Q)
from bit 22, and ``L(t, t-k)`` for ``k = 1 .. P`` above it, I below Q. A padded
tone has a zero column and a zero tone word.

Every memory is accessed at most once a cycle. Each unit's accesses are counted
per slot of seven cycles:

- column store: one read (the Gram unit's register window) and at most one write
- tone bank: one read and one write
- factor store: one write from the factor sweep and one read from the
  substitution, which stays ahead of the sweep on every address
- soft store: one write from the soft-symbol unit and one read

Each interlock stalls the later user on an address comparison.

Windows and schedule
--------------------

Windows are 256 tones long and start every 224 tones. A symbol of ``N`` tones
has ``W = max(1, ceil((N - 32) / 224))`` windows, all on the 224-tone grid. The
last window runs past tone ``N-1``, and the ingress fills it with generated,
flagged zero beats, so no tone lies in more than two windows. A 3,276-tone
symbol has 15 windows, and its last one holds 140 tones and 116 padded beats.

Each output tone comes from the window in which it lies farthest from an edge.
Window ``w`` of a symbol delivers its local tones 16 to 239, the first window
from tone 0 and the last one up to tone ``N-1``.

Windows alternate between the two lanes and continue across symbols, so each
lane takes 7.5 windows of a 3,276-tone symbol on average. A tone in an overlap
is written to both lanes from one beat.

Each lane has one factor engine that takes a tone every 7 cycles (a slot). A
window is swept twice:

.. list-table::
   :header-rows: 1

   * - Phase
     - Factor engine
     - Substitution
     - Soft store
     - Column store
   * - A
     - pass 1 sweep of ``w``, tone 0 up
     - pass 2 backward sweep of ``w-2``, up
     - ``m`` of ``w-2`` read
     - ``w`` written ahead of the sweep and read
   * - B
     - pass 2 sweep of ``w``, tone 255 down
     - pass 1 backward sweep of ``w``, down
     - soft symbols of ``w`` written
     - ``w`` read, freed slots refilled with ``w+2``

- Pass 1 sweeps up, so its back substitution runs down, and the pass 2 sweep
  follows it a few slots behind instead of waiting for the whole window. Pass
  2's back substitution then runs up and delivers tones in order, so the egress
  needs no reorder store.
- A pass 1 sweep starts as soon as its window's first columns and tones are in.
- The column store's address map reverses on alternate windows of a lane
  (address ``k``, then ``255 - k``). The pass 2 sweep frees slots from the top
  of the window, and the next window fills them from its first tone.
- A window's pass 2 backward sweep starts as soon as its pass 2 sweep ends,
  whether or not the lane's next window has arrived.
- The egress takes the lanes' results in window order. A lane whose window is
  not next holds its pass 2 backward sweep.

A phase is 256 slots (1,792 cycles) plus the pipeline turnaround, so a window
takes about 3,700 cycles and a symbol about 27,750 of its 32,130 cycles. The
locked goal is at most 32,100 cycles a symbol, measured by the testbench as
``symbol_cycles``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - tone ingress
     - ``icic_tone_ingress``
     - west skid buffer, symbol framing by count, configuration snapshot, window and lane dispatch, tone bank writes
   * - band builder
     - ``icic_band_builder``
     - north skid buffer, band column of each tone, column store writes to one or both lanes
   * - Gram unit
     - ``icic_gram``
     - Gram row and ``b`` of the slot's tone from a register window of ``4Q+1`` columns, and the ICI rebuild ``y - H m`` in pass 2
   * - factor engine
     - ``icic_factor``, ``icic_reciprocal``
     - banded ``L D L^H`` and forward substitution, one factor store word a tone
   * - substitution
     - ``icic_substitution``
     - backward sweep, band of ``A^-1``, posterior and extrinsic mean and variance
   * - soft-symbol unit
     - ``icic_soft_symbol``
     - demapping of both passes, soft mapping of pass 1 into the soft store
   * - demapper
     - ``icic_demapper``
     - max-log LLRs up to 256QAM, one in each soft-symbol unit
   * - lane control
     - ``icic_lane_control``
     - phase sequencing, column address map, store interlocks, clock gate enables
   * - lane
     - ``icic_lane``
     - one lane: its units, memories and clock gates
   * - egress
     - ``icic_llr_egress``
     - lanes' pass 2 LLRs in window order, port scaling, east skid buffer
   * - register port
     - ``icic_ahb_regs``
     - AHB-Lite subordinate in ``hclk``
   * - configuration crossing
     - ``icic_config_crossing``
     - four-phase transfer from ``hclk`` to ``clk_core``, status back
   * - wrappers
     - ``icic_sram_256x64``, ``icic_sram_256x128`` ``icic_sram_256x32``, ``icic_clock_gate``, ``icic_sync``, ``icic_reset_sync``
     - ,  the only modules that name kit cells

The top is ``scilly_icic``, with the lanes ``u_lane0`` and ``u_lane1``.

Datapath units are issued at most one tone a slot and never stall inside. Lane
control issues a tone only when every operand is in its store and the result
has a place to go. Each unit carries a tag from its input to its output, so
lane control need not count latencies.

Gram unit
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``noise``
     - in
     - 16
     - effective ``sigma^2``
   * - ``feed_valid``
     - in
     - 1
     - one step of the sweep is fed
   * - ``feed_first``
     - in
     - 1
     - first feed of a sweep, clears the register window
   * - ``feed_pass``
     - in
     - 1
     - 0 for pass 1, 1 for pass 2
   * - ``feed_down``
     - in
     - 1
     - the sweep runs from tone 255 down
   * - ``feed_live``
     - in
     - 1
     - the step lies inside the window, else the feed is a zero flush
   * - ``feed_emit``
     - in
     - 1
     - emit the row of the step ``2Q`` feeds back
   * - ``feed_tag``
     - in
     - ``TAG_W``
     - returned with that row
   * - ``column``
     - in
     - ``COLUMN_W``
     - band column of the step
   * - ``tone``
     - in
     - 64
     - tone word of the step
   * - ``soft``
     - in
     - 32
     - soft store word of the step (pass 2)
   * - ``row_valid``
     - out
     - 1
     - 
   * - ``row_first``
     - out
     - 1
     - first row of a sweep
   * - ``row_tag``
     - out
     - ``TAG_W``
     - 
   * - ``a_diag``
     - out
     - ``A_W``
     - ``A(t, t)`` with ``sigma^2/v``
   * - ``a_off``
     - out
     - ``P*2*A_W``
     - ``A(t, t-k)`` for ``k = 1 .. P``, ``k = 1`` lowest, I below Q
   * - ``b``
     - out
     - ``2*B_W``
     - I below Q

Feed ``n`` of a sweep carries step ``n``. A sweep is fed 256 live steps and
then ``2Q`` flush feeds, and the row of step ``t`` is emitted with feed
``t+2Q``. In pass 2 the prior of step ``t`` is ``m = soft[23:0]`` and
``v = code/256``. The diagonal adds ``sigma^2`` in pass 1 and
``sigma^2 * 256/code`` in pass 2.

Factor engine
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``row_*``
     - in
     - 
     - the Gram unit's row outputs, with ``row_tag``
   * - ``store_valid``
     - out
     - 1
     - write one factor store word
   * - ``store_tag``
     - out
     - ``TAG_W``
     - the row's tag, whose low 8 bits are the address
   * - ``store_word``
     - out
     - ``FACTOR_W``
     - 

The engine takes a row every ``SLOT`` cycles or more. Rows before the first of
a sweep count as absent.

Substitution
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``noise``
     - in
     - 16
     - effective ``sigma^2``
   * - ``feed_valid``
     - in
     - 1
     - one step of the backward sweep
   * - ``feed_first``
     - in
     - 1
     - first step, clears the recursion
   * - ``feed_pass``
     - in
     - 1
     - 
   * - ``feed_tag``
     - in
     - ``TAG_W``
     - 
   * - ``store_word``
     - in
     - ``FACTOR_W``
     - the step's factor store word
   * - ``soft``
     - in
     - 32
     - the step's prior (pass 2)
   * - ``out_valid``
     - out
     - 1
     - 
   * - ``out_pass``
     - out
     - 1
     - 
   * - ``out_tag``
     - out
     - ``TAG_W``
     - 
   * - ``xe``
     - out
     - ``2*XE_W``
     - I below Q
   * - ``rho_e``
     - out
     - ``PE_W``
     - 

Demapper, soft-symbol unit and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demapper takes ``xe``, ``rho_e`` and the modulation and gives eight LLRs
of ``LLR_W`` bits, bit ``k`` of the label in bits ``[k*LLR_W +: LLR_W]``. The
labels are those of 3GPP TS 38.211, clause 5.1 (even bits on I, odd bits on
Q). A positive LLR favours a 0. Unused bits of a lower modulation are 0. The
LLR is the exact max-log value, ``rho_e`` times the difference between the
nearest squared distances with the bit at 1 and at 0.

Each lane has one demapper, inside its soft-symbol unit, and it demaps every
result of the lane's substitution. Both passes enter it a cycle after the
substitution's ``out_valid``, from lane control's registered copy of the
result. The soft-symbol unit maps pass 1 LLRs to the mean and variance of the
symbol, floors the variance code at ``VAR_FLOOR`` and writes the soft store at
the tag's address. It hands each delivered pass 2 result to the egress as its
eight LLRs, with the symbol number, ``llr_last`` and ``LLR_SCALE`` of its
window. The substitution gives at most one result a slot, and its results come
whole slots apart, which the soft-symbol unit's schedule needs.

The egress takes the pass 2 LLRs from the lane that holds the next window in
output order, scales them to port LLRs and sends them east. Lane control tells
it of each issued result that it will deliver (``emit_issue``) and of the last
one of a window, and the egress grants a lane only while its buffer has room
for all results issued and not yet taken at the port.

.. list-table::
   :header-rows: 1

   * - Port (``[lane]``)
     - Dir
     - Width
     - Meaning
   * - ``grant[l]``
     - out
     - 1
     - lane ``l`` holds the next window and may issue one more result
   * - ``emit_issue[l]``
     - in
     - 1
     - lane ``l`` issued a pass 2 step whose result is delivered
   * - ``emit_issue_last[l]``
     - in
     - 1
     - that step is the last delivered tone of its window
   * - ``result_valid[l]``
     - in
     - 1
     - a delivered result arrives
   * - ``result_llr[l]``
     - in
     - ``8*LLR_W``
     - the result's internal LLRs, bit ``k`` of the label in bits ``[k*LLR_W +: LLR_W]``
   * - ``result_last[l]``
     - in
     - 1
     - the symbol's last tone, sent with ``llr_last``
   * - ``result_symbol[l]``
     - in
     - 4
     - 
   * - ``result_scale[l]``
     - in
     - 8
     - ``LLR_SCALE`` of the result's window
   * - ``symbol_done``
     - out
     - 1
     - one cycle when a beat with ``llr_last`` is taken

Results reach the egress in the order issued, a fixed latency after issue, and
never more than one a slot from each lane. A lane holds LLRs ``2j`` and
``2j+1`` of a result for ``6 - j`` cycles after ``result_valid`` and the other
result fields for 3 cycles. The grant passes to the other lane when the
window's last result is issued. Lane 0 holds the first window after a core
reset.

Lane interface
~~~~~~~~~~~~~~

The tone ingress and the band builder feed each lane through three
valid/ready channels. Ready never depends on valid. A beat of an overlap tone
is offered to both lanes at once and moves when both are ready.

.. list-table::
   :header-rows: 1

   * - Port (``[lane]``)
     - Dir
     - Width
     - Meaning
   * - ``window_valid``
     - in
     - 1
     - a new window for the lane, offered before its first beat
   * - ``window_ready``
     - out
     - 1
     - the lane has a free window entry (it holds at most two)
   * - ``window_info``
     - in
     - ``window_info_t``
     - symbol, first and last window, last delivered tone, configuration
   * - ``tone_valid``
     - in
     - 1
     - tone word of the lane's newest window
   * - ``tone_ready``
     - out
     - 1
     - 
   * - ``tone_addr``
     - in
     - 8
     - local tone index, 0 to 255 in order
   * - ``tone_word``
     - in
     - 64
     - 
   * - ``column_valid``
     - in
     - 1
     - band column of the lane's newest window
   * - ``column_ready``
     - out
     - 1
     - 
   * - ``column_addr``
     - in
     - 8
     - local tone index, 0 to 255 in order
   * - ``column_word``
     - in
     - ``COLUMN_W``
     - 

``window_info_t`` in ``icic_pkg`` holds the symbol number, whether the window
is its symbol's first and last, the first and last local tone that it
delivers (0 or 16, and 239 or ``N - 1 - start``), and the configuration of
the window's symbol with ``sigma^2`` and the variance floor already clamped to
their minimums.

Registers
---------

The register port is an AHB-Lite subordinate on ``hclk`` with 32-bit
registers at word addresses. Byte and halfword writes change only their byte
lanes. Bits outside the fields read 0 and ignore writes. Addresses that hold
no register read as 0 and ignore writes, with an OKAY response. Transfers
complete with no wait state.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1C1C0001
     - block identifier
   * - 0x004
     - ``TONES``
     - RW
     - 0x00000CCC
     - [11:0] tones a symbol ``N``, used as at least 64
   * - 0x008
     - ``MODULATION``
     - RW
     - 0x00000003
     - [1:0] 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 0x00C
     - ``NOISE``
     - RW
     - 0x00000100
     - [15:0] ``sigma^2``, used as at least 16
   * - 0x010
     - ``VAR_FLOOR``
     - RW
     - 0x00000004
     - [7:0] least variance code, used as at least 1
   * - 0x014
     - ``LLR_SCALE``
     - RW
     - 0x00000020
     - [7:0] port LLR = internal LLR times ``LLR_SCALE/256``
   * - 0x018
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``CONFIG_BUSY``, [31:16] ``SYMBOLS`` delivered
   * - 0x01C
     - ``ERROR``
     - W1C
     - 0x00000000
     - sticky: [0] ``TONE_SHORT``, [1] ``TONE_LONG``, [2] ``CHEST_SHORT``, [3] ``CHEST_LONG``, [4] ``SYMBOL_SKIP``
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [4:0] ``irq`` is ``ERROR & IRQ_ENABLE``, ORed

A write to ``TONES`` up to ``LLR_SCALE`` starts a transfer of all five
configuration fields to ``clk_core``. ``CONFIG_BUSY`` is 1 from the write until
the core has acknowledged, and a write while busy starts one more transfer when
the current one ends. ``CONFIG_BUSY`` shows the crossing as it stands, so it
is also 1 while the core fetches after a core reset and while a transfer
finishes after ``hresetn``. The ingress takes a snapshot of the core's configuration
at each symbol's first tone, so a write between two symbols changes only the
later one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - clk_core
     - ``clk_core``
     - 1.111 ns
     - 10 ns
     - 30 / 8 ps
   * - hclk
     - ``hclk``
     - 3.333 ns
     - 10 ns
     - 100 / 8 ps

The clocks are asynchronous to each other. The modes are ``func`` and
``shift``. In shift, ``test_mode`` and ``scan_en`` are 1 and 16 chains run,
15 on ``clk_core`` and one on ``hclk``, so no chain crosses clocks.

- Clock gates are ``icic_clock_gate`` cells with the test enable on
  ``scan_en``. Every unit of a lane has its own gate. Every gate's enable is
  ORed with its domain's reset, so a reset reaches the registers behind a
  closed gate.
- ``rst_core_n`` is asserted asynchronously and released through
  ``icic_reset_sync``. Flops take the synchronized reset synchronously, except
  ``tone_ready``, ``chest_ready`` and ``llr_valid``, which it clears
  asynchronously. These three stay out of the scan chains, so no port accepts
  or offers a transfer once ``rst_core_n`` falls.
- ``hresetn`` is used as AHB delivers it, released on an ``hclk`` edge, so the
  register port answers in the first cycle after it.
- Only control state is reset. Datapath registers and memories start unknown
  and are written before they are read.

A core reset alone empties the datapath. On release the core fetches the
current configuration through the crossing and holds ``tone_ready`` and
``chest_ready`` low until it has it. Each input stream then discards beats up
to its next ``_first``. An ``hclk`` reset alone restores the register defaults
and leaves the core running on its last configuration, until the next
configuration write. The crossing's holding register has no reset, so neither
reset can change data that the other side is sampling.

Symbols and errors
------------------

A symbol is closed by the tone count, never by the streams' markers, so both
streams always deliver the same windows to the same lanes.

- ``_first`` marks a symbol's first beat and ``_symbol`` its number in the slot
  (0 to 13, then 0 again). A window starts only when both streams stand at a
  ``_first`` with the same number. Otherwise the stream that is behind discards
  beats up to its next ``_first`` and sets ``SYMBOL_SKIP``. Order is the sign
  of the 4-bit difference of the two numbers, so 0 is ahead of 13.
- A ``_first`` before the count is reached pads the open symbol with flagged
  zero beats and sets ``TONE_SHORT`` or ``CHEST_SHORT``.
- Beats past the count before a ``_first`` are dropped and set ``TONE_LONG`` or
  ``CHEST_LONG``.

Timing and grade
----------------

The modem is qualified for a 15-year automotive mission profile, so every
corner carries the aging and hot-carrier settings below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Nets
     - Memories (typical views only)
   * - SS, 0.63 V, 100 C
     - +9% late (5% OCV and 4% aging), -5% early
     - +-5%
     - +14% late, -10% early
   * - FF
     - +-5%, and +9% late on clock-path cells
     - +-5%
     - +-10%
   * - TT
     - +-5%
     - +-5%
     - +-10%

Every hold check at FF is therefore the aged-capture check. A later capture
clock only tightens hold, so this one check bounds the plain one.

- Maximum transition is 120 ps on data nets and 60 ps on clock nets.
- SLVT cells stay under 35% of all cells.
- Crossings between ``clk_core`` and ``hclk`` are bounded by
  ``set_max_delay`` of at most 1.0 ns, with hold cut. No false path lies
  inside a clock.
- Every data input goes into a register and every output comes from one,
  placed at its pin edge, with the two exceptions of the interface note
  (``llr_ready`` and the AHB address phase).

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is high, sized from a
starting utilization of 54% of the synthesized cell and macro area. It was
fixed at RTL freeze from the synthesized netlist (14,162.3 um2 of cells and
11,938.1 um2 of macros), and the floorplan reads it from
``flow/outline.frozen`` from then on.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 265.356
     - 189.540
     - 50,295.6
   * - Core, 2.16 um inside the die
     - 261.036
     - 185.220
     - 48,349.1

- Lane 0 takes the west half and lane 1 the east half, mirrored about the
  vertical centre line.
- The fakeram signal pins lie on one long edge, on M4, so every macro is R0
  or MY and faces a channel to its east or west.
- A north row holds the six 256x128 macros. Each lane's column pair faces
  across a 20 um channel that holds only the read registers and the memory
  input hold buffers. The Gram arithmetic sits in the band right below the
  pair, behind one more register stage on the 256-bit read. The factor store
  sits beside the pair, its pins towards the factor engine.
- A south row holds each lane's two tone banks, facing each other across a
  20 um channel, and its soft store, facing a second channel.
- The tone ingress sits at the middle of the west edge, the egress at the
  middle of the east edge, the band builder below the north row's central gap
  where ``chest_*`` enters, and the register port, the crossing and the clock
  root in the south-centre gap.
- Macros keep 2 um halos.
- Signals route on M1 to M7. The ``clk_core`` trunk runs from the south-centre
  root as an M7 spine with M6 branches to the last buffer level. M8 and M9
  carry the power mesh, with pins on M9, over M1/M2 rails and M5/M6 straps.
- Static IR drop is analysed with feeds at an assumed bump array of 50 um
  pitch per rail, under 16 um pads, and must stay within 2% per rail. The
  ``VDD`` bumps sit at (25 + 50i, 25 + 50j) um and the ``VSS`` bumps at
  (50 + 50i, 25 + 50j) um from the die origin, in columns of each rail with the
  rows shared, so that both rails have a row 25 um inside the south and north
  edges. Each bump feeds the M9 straps of its net that cross its pad, at three
  points 6 um apart along each strap. The chip's bump array must be aligned
  to the block this way.

Size
----

The level is planned at about 101,000 synthesized cells, about 15,150 of them
registers. Release 1.0 placed about 151,000 instances, and release 1.1, whose
area recovery the last part of this section describes, places about 117,000,
about 2,200 of them hold buffers. This replaces the first estimate of about
50,000 placed instances. The cell limit stays at 100,000, and synthesis may
reach 1.5 times it. Sign-off's ``size`` check counts synthesized cells without
buffers and ties against that bound.

The figures below come from the cell census (``make census``). The first
two columns are ``census1`` on commit ``193cc82`` (run record Cell census of
193cc82), which read the synthesized netlist, the placed and clock tree DEFs
and the routed DEF of the layout that ``signoff2`` and ``signoff3`` judged. The
last two are the census of ``make signoff`` in ``signoff5``, whose layout is
that of ``signoff4`` byte for byte. Fill and decap cells are left out.

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesized, ``193cc82``
     - Routed, ``193cc82``
     - Synthesized, ``signoff5``
     - Routed, ``signoff5``
   * - Registers
     - 15,152
     - 15,152
     - 15,152
     - 15,152
   * - Clock gates
     - 66
     - 66
     - 66
     - 66
   * - Inverters of synthesis
     - 22,747
     - 21,537
     - 22,457
     - 21,131
   * - Buffers of synthesis
     - 594
     - 0
     - 580
     - 0
   * - Other logic
     - 62,448
     - 61,185
     - 62,239
     - 60,775
   * - Clock tree buffers
     - 0
     - 1,709
     - 0
     - 1,650
   * - Hold buffers
     - 0
     - 8,134
     - 0
     - 8,741
   * - ``scan_en`` tree
     - 3
     - 1,468
     - 3
     - 1,345
   * - Port buffers
     - 0
     - 290
     - 0
     - 273
   * - Repair buffers and inverters
     - 0
     - 43,098
     - 0
     - 39,884
   * - Repair logic
     - 0
     - 1,399
     - 0
     - 1,663
   * - Ties
     - 2
     - 105
     - 2
     - 105
   * - Taps
     - 0
     - 6,984
     - 0
     - 6,984
   * - Macros
     - 12
     - 12
     - 12
     - 12
   * - Standard cells without taps and macros
     - 101,012
     - 154,143
     - 100,499
     - 150,785

Sign-off's ``size`` check read 100,414 cells against at most 150,000 in
``signoff3`` and 99,915 in ``signoff5``, buffers and ties aside. On
``193cc82`` the hold buffers were 6,091 from the repair after the clock trees
and 2,043 from the repair at global routing, which found 13 endpoints short.
The unit breakdown and the inverter analysis below are those of ``census1``.

Registers, clock gates and macros carry their unit in their names. Every other
cell is given to the units of the named cells that it drives, directly or
through other unnamed cells. At synthesis that places all but 2,883 of the
85,794 unnamed cells in one unit. Of those, 1,409 reach several units of one
lane, 469 several units across the level, 76 only ports and 929 no named cell.

.. list-table::
   :header-rows: 1

   * - Unit, both lanes
     - Registers
     - Other cells, synthesized
     - Inverters, placed
   * - Gram unit
     - 3,444
     - 27,850
     - 18,279
   * - Substitution
     - 2,758
     - 16,730
     - 11,165
   * - Factor engine
     - 2,054
     - 16,393
     - 10,552
   * - Soft-symbol unit and demapper
     - 1,600
     - 12,149
     - 6,851
   * - Lane control
     - 1,790
     - 2,492
     - 1,229
   * - Memory wrappers and lane clock gates
     - 1,068
     - 1,161
     - 2,051
   * - Band builder, ingress, egress, register port, crossing, reset synchronizer
     - 2,438
     - 6,136
     - 3,110
   * - Several units, ports only, or no named cell
     - 0
     - 2,883
     - 3,658
   * - Total
     - 15,152
     - 85,794
     - 56,895

Most of the growth comes from repair at placement. The timing-driven passes
of global placement keep the cells that their repair inserts, 34,641 inverters
and 7,701 buffers, and they buffer mostly with inverter pairs. With the 22,014
inverters of synthesis and 240 in the ``scan_en`` tree, the placed level holds
56,895 inverters, 82% of them in the four datapath units. The inverters of
synthesis have three sources:

- Every register (DFFHQN, DFFASRHQN, and SDFH after the scan swap) has only
  an inverted output, and synthesis keeps register polarity. 10,450 inverters
  restore ``Q``.
- ASAP7's full adder gives both carry and sum inverted. 5,206 inverters follow
  the 10,816 full adders after synthesis, and 16,904 after the placement
  repair.
- The mapping builds inverted functions from plain AND, OR, AO and OA gates
  and an inverter (6,914).

Causes of the growth in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make census-causes`` reads a routed database and counts cells by the step
that named them, the repair inverters that stand in pairs, the cells on full
adder outputs, the hold buffers by the pins that their chains feed, and the
shift paths within and between clock leaves. On the final database of
release 1.0 (``signoff6``, byte for byte that of ``signoff5``) it found:

- Repair put in 40,601 cells (2,457 um2), 29,193 of them inverters. 24,024 of
  these stood in pairs, 21,772 drove under 5 um of wire, and 8,626 stood right
  behind a full adder. The flow log shows where: the timing-driven passes of
  global placement repaired a rough placement and kept what they inserted
  (2,242 um2 in their first pass), and the setup repair after the clock tree
  removed 4,859 buffers and inserted 6,105.
- FAx1, the kit's only full adder, rises in 110 ps into 2.9 fF at SS, so its
  outputs reach the 120 ps limit with one or two loads. 17,610 inverters and
  buffers stood on the outputs of 10,851 adders.
- Of the 8,741 hold buffers, 4,369 sat on shift paths between flops on
  different clock leaves, against 102 on the 6,322 paths within one leaf.
  2,187 stood before macro pins, mostly BUFx2 after BUFx2. 1,999 came from the
  repair at global routing, which padded endpoints that met the 8 ps margin;
  14 endpoints were under it, and its worst slack stayed at 6.4 ps.
- 10,450 inverters restore ``Q`` behind registers with only ``QN``, and 6,914
  come from the mapping of inverted functions. These are unchanged.

Release 1.1
~~~~~~~~~~~

Each cause is fixed in the step where it arises:

- Global placement keeps none of its repair, so repair runs on the legal
  placement and after the clock tree (``GPL_KEEP_OVERFLOW`` 0).
- INVx1 is barred from repair, so that a repeater is one buffer and not an
  inverter pair. The list of barred cells stands in ``flow/dont_use.txt`` with
  a reason on each line.
- The setup repair after the clock tree runs without rebuffering. On one
  layout that pass put in 16,410 buffers for 27 ps, which sizing and rebuilt
  logic closed anyway; without it the repair inserts 3,615 (run ``area10``).
- Each scan chain is ordered again after the tree, so that flops of one leaf
  net follow each other. Each chain keeps its flops, first and last flop, so
  the ports, the ``scan_en`` tree and the chain report stay as placed. Leaf
  changes along the chains fall from 8,809 to 1,734.
- Global routing repairs hold only where an endpoint misses the 8 ps margin.
- The delay cells HB1xp67 to HB4xp67 are free for hold repair.

The synthesized netlist is the one of release 1.0. Full adders keep their
mapping, because no larger adder cell exists and a majority gate with two XOR
gates (0.45 um2) costs more than FAx1 (0.20 um2) with a buffer (0.07 um2). The
inverters at ``QN`` stay. With settings that let it store a complement and
rebuild the logic between registers, synthesis still stored the true value in
all 15,152 registers and left 10,330 inverters behind them (10,659 with the
release settings), although the equivalence check and sign-off's RTL
comparison both passed on that netlist (run ``pol2``).

The routed census of release 1.1 below is that of the flow on commit
``002c5b6`` (run ``b11``), whose final DEF equals those of run ``area10`` and
of the release 1.1 sign-off run ``sig9`` on ``08a9081``.

.. list-table::
   :header-rows: 1

   * - Kind, routed
     - Release 1.0 (``signoff6``)
     - Release 1.1 (``b11``)
   * - Registers
     - 15,152
     - 15,152
   * - Clock gates
     - 66
     - 66
   * - Inverters of synthesis
     - 21,131
     - 22,080
   * - Other logic
     - 60,775
     - 60,653
   * - Clock tree buffers
     - 1,650
     - 1,598
   * - Hold buffers
     - 8,741
     - 2,151
   * - ``scan_en`` tree
     - 1,345
     - 1,246
   * - Port buffers
     - 273
     - 321
   * - Repair buffers and inverters
     - 39,884
     - 9,919
   * - Repair logic
     - 1,663
     - 3,995
   * - Ties
     - 105
     - 105
   * - Standard cells without taps and macros
     - 150,785
     - 117,286
   * - Standard-cell area
     - 18,677 um2
     - 17,060 um2

Repair logic grows because the setup repair now closes paths by rebuilding
cones of logic where it used to buffer. By unit, counting every cell that is
not a register, a clock gate or a macro with the units of the named cells
that it drives, both lanes together:

.. list-table::
   :header-rows: 1

   * - Unit, both lanes
     - Cells, 1.0
     - Of them repair, 1.0
     - Cells, 1.1
     - Of them repair, 1.1
   * - Gram unit
     - 41,354
     - 13,169
     - 32,160
     - 3,043
   * - Substitution
     - 25,676
     - 8,409
     - 18,608
     - 1,536
   * - Factor engine
     - 23,815
     - 7,122
     - 18,727
     - 1,431
   * - Soft-symbol unit and demapper
     - 16,516
     - 3,980
     - 12,934
     - 615
   * - Band builder, ingress, egress, register port, crossing, reset
       synchronizer
     - 10,062
     - 1,870
     - 7,508
     - 849
   * - Memory wrappers and lane clock gates
     - 7,486
     - 2,381
     - 4,042
     - 1,240
   * - Lane control
     - 4,009
     - 567
     - 2,892
     - 335
   * - Several units, ports only, or no named cell
     - 6,546
     - 2,386
     - 5,094
     - 870

What remains of repair: 6,631 buffers, 2,482 inverters (999 of them in pairs)
and 806 delay cells used as repeaters. 5,328 cells follow the 10,496 full
adders, most of them inverters of synthesis. The chains of the 2,151 hold
buffers end at scan inputs (326 buffers, 313 of them on shift paths between
leaves), macro pins (414), register data inputs (562) and other logic (843).

RTL freeze
----------

The RTL is frozen as of commit ``6b4ee61``, together with the outline above.
From then on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

Changes after the freeze, each with the report line behind it:

.. list-table::
   :header-rows: 1

   * - Change
     - Report line
   * - The substitution unit's sign flags ``tail_negative`` and
       ``late_negative`` are packed vectors instead of one-bit unpacked
       arrays.
     - Sign-off's RTL comparison: ``differs registers
       u_lane0.u_substitution.tail_negative[0]`` and the ``xe`` bits behind
       it, because its RTL reading names the elements of a one-bit unpacked
       array copied whole in the reverse order (see the design review, row F1).
   * - The demapper holds its division remainder halved, without bit 0.
     - Sign-off's RTL comparison: ``only in the RTL:
       u_lane0.u_soft_symbol.u_demapper.remainder[0][0]``. Every threshold is
       even, so the bit never reached an output and synthesis removed it.

ECO 1: precision beyond 1,024
-----------------------------

Release 1.1 saturates the extrinsic precision ``rho_e`` at 1,024 (16 bits,
frac 6). Strong tones lie far beyond that at the SNRs where 256QAM is used, so
their LLRs are scaled down against those of weaker tones. Hard decisions do not
change, but a soft decoder loses part of its gain. ECO 1 gives ``rho_e`` an
exponent bit, so that no tone of the test channels is clipped, and is applied
as a functional ECO to release 1.1's layout (level ``scilly_icic_eco1``). The
LEF, pins, outline, clock trees and the place of every cell of release 1.1
stay.

Format
~~~~~~

``rho_e`` becomes a 17-bit field. Bit 16 is an exponent ``e`` and bits 15:0
a mantissa ``m``, and the value is ``m * 2^(6e) / 64``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - ECO 1
   * - Field
     - 16 bits, frac 6
     - ``{e, m}``, 17 bits
   * - Range
     - 0 to 1,023.98, step 1/64
     - ``e = 0``: as release 1.1. ``e = 1``: 1,024 to 65,535, step 1
   * - Saturation
     - 65,535 (1,023.98)
     - ``m = 65,535`` at ``e = 1`` (65,535)
   * - Rounding
     - half up
     - half up, of the shifted quotient at ``e = 1``

The substitution unit's ``rho_e`` divider takes the numerator
``N = (v - p) << 14`` and the divisor ``D = p * code``. Both rules are decided
when the divider starts, side by side:

- ``e = 1`` exactly when ``N >> 16 >= D``, that is when the quotient reaches
  2^16 before rounding. The division then runs on ``N >> 6``.
- The mantissa saturates at 65,535 when ``N >> 22 >= D``, or when rounding
  carries into bit 16. A carry at ``e = 0`` (quotients from 65,535.5 up to
  65,536) gives 1,023.98 as in release 1.1, not 1,024.

Below 1,024 every value and every LLR is that of release 1.1. The two mean
dividers of the substitution unit are unchanged.

Largest precision
~~~~~~~~~~~~~~~~~

The largest ``rho_e`` that the ports can produce is 65,535 at ``e = 1``, and
it comes from an exact quotient, never from the mantissa's limit. The bound is
set by the posterior variance ``p``, which the substitution unit holds in frac
18. At the ``NOISE`` floor of 16 (``sigma^2`` = 64 units of 2^-18) its first
term ``sigma^2/d`` is ``64/d`` units, and the pivot ``d`` never exceeds the Gram
diagonal, whose largest value follows from full-scale means (12 bits, frac 10)
on both antennas. The later steps of the backward sweep only add to ``p``:
their rounding error stays below the half unit that would round ``p`` down.
So ``p`` is at least 4 units in both passes.

.. list-table::
   :header-rows: 1

   * - Item
     - ``Q = 1``
     - ``Q = 2``
   * - largest Gram diagonal, pass 1 / pass 2
     - 16.811 / 16.873
     - 17.014 / 17.076
   * - ``sigma^2/d`` at ``NOISE`` 16, before rounding
     - 3.793
     - 3.748
   * - diagonal that would give 3 units
     - 18.286
     - 18.286
   * - smallest ``p``
     - 4 units
     - 4 units

With ``p`` at 4 units the pass 1 divider takes ``N = (2^18 - 4) * 2^14`` and
``D = 1,024``, so ``e = 1``, ``N >> 22 = 1,023`` stays below ``D``, and the
quotient is exactly 65,535. In pass 2 the quotient is ``65,536 - 256/code``,
at most 65,534.996. The limit needs ``p`` of 3 units or less, which takes a
``NOISE`` of 14 or a diagonal 8% above full scale. The rounding carry at
``e = 1`` needs a variance code above 511, so no input of the substitution
unit reaches it. The model search ``model/rho_search.py`` ran 26,116 symbols
at each value of ``Q`` (run ``e2reach2``): random full-scale and corner
symbols, hill climbs on the smallest ``p``, and directed symbols at the
smallest ``NOISE``, the largest channel, a padded window edge, zero slopes,
``VAR_FLOOR`` 1 and 255 and the case ``fullscale``. It found a smallest ``p``
of 4 units, a largest quotient of exactly 65,535 and no limit at either ``Q``.
Before rounding, the lowest ``p`` it saw was the table's ``sigma^2/d`` within
0.0001 units, and no correction from the later steps lowered ``p`` by more
than 0.017 units. The bound on the later steps' rounding rests on that search, not
on a proof.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - Substitution
     - the ``rho_e`` divider decides ``e`` and loads its remainder and dividend
       from ``N`` or ``N >> 6``. The ``rho_e`` register gains bit 16. The
       iterations, the quotient bits and their timing are unchanged
   * - Lane control
     - the registered copy of the result (``result_rho``) gains bit 16
   * - Soft-symbol unit (demapper)
     - the ``rho_e`` input register gains bit 16, and a register
       ``weight_exponent`` holds ``e`` beside the weight ``m * c``. The
       multiplications are those of release 1.1 on the 16-bit mantissa. At
       ``e = 1`` the LLR is the product divided by 2^18 in place of 2^24
       (product bits 44 to 17 in place of 44 to 23), rounded half up and
       saturated to 12 bits as before
   * - Every other unit
     - none

Latency, schedule and handshakes are those of release 1.1, so a symbol still
takes 27,825 cycles on the workload. The soft-symbol unit maps the pass 1 LLRs
of strong tones from larger values, which reach the tanh table's saturation
sooner. Pass 2 of the same window then sees slightly different soft symbols,
and a few pass 2 LLRs of tones that release 1.1 did not clip change by one
port step.

At the ports
~~~~~~~~~~~~

Only the values of ``llr_data`` change, and only for tones whose ``rho_e``
reached 1,024 in either pass, and the few neighbours above. Port widths,
``LLR_SCALE``, the port saturation at +-31, the order and timing of beats and
every register are unchanged.

Choice of the format
~~~~~~~~~~~~~~~~~~~~

The largest precision on the test channels is 20,164 (band channel, 64QAM,
32 dB, both passes in the model with unbounded ``rho_e``). We compared three
formats by the registers whose next-state logic changes in each lane:

.. list-table::
   :header-rows: 1

   * - Format
     - Substitution
     - Lane control
     - Soft-symbol unit
   * - A: 21 bits, frac 6 (to 32,768)
     - divider remainder, dividend, quotient bits (23 bits in the same six
       cycles, four a cycle), ``rho_e`` 21 bits
     - ``result_rho`` 21 bits
     - ``rho`` 21 bits, weight +5 bits, factors +5 bits, product, LLRs
   * - B: 18 bits, 2-bit exponent, step 4 (to 65,535 x 64)
     - overflow, remainder, dividend, ``rho_e`` +2 bits, three comparisons
     - ``result_rho`` +2 bits
     - ``rho`` +2 bits, exponent register +2, LLRs with a four-way shift
   * - C: 17 bits, 1-bit exponent, step 2^6 (to 65,535), chosen
     - overflow, remainder (17 of 27 bits), dividend (8 of 18 bits),
       ``rho_e`` +1 bit, two comparisons
     - ``result_rho`` +1 bit
     - ``rho`` +1 bit, exponent register +1, LLRs with a two-way shift

Format C changes the next state of 122 registers in each lane (overflow, 17
remainder bits, 8 dividend bits and the 96 LLR bits) and adds five. The
layout ECO also copies the divider's other remainder and dividend bits and its
quotient bits, whose functions are unchanged, so that the old iteration logic
loses its last loads and is removed instead of staying beside the new copy.

Measured clipping
~~~~~~~~~~~~~~~~~

Six 3,276-tone symbols a point, ``LLR_SCALE`` 32, in the bit-accurate model
with each format and with an unbounded ``rho_e`` (run ``prec1``,
``python3 -m icic_model.precision --symbols 6``). A tone counts as clipped when
its ``rho_e`` saturates in either pass. Port LLRs are counted over the used
bits of every tone (157,248 at 256QAM, 117,936 at 64QAM).

.. list-table::
   :header-rows: 1

   * - Channel, modulation, SNR
     - Largest ``rho_e``
     - Clipped, 1.1 / ECO 1
     - Port LLRs off the unbounded model, 1.1 / ECO 1
     - Unclipped tones' port LLRs changed (largest step)
   * - Doppler, 256QAM, 24 dB
     - 2,341
     - 10.6% / 0
     - 758 / 1
     - 0
   * - Doppler, 256QAM, 28 dB
     - 5,894
     - 41.9% / 0
     - 2,735 / 5
     - 0
   * - Doppler, 256QAM, 32 dB
     - 14,563
     - 80.9% / 0
     - 4,611 / 6
     - 1 (1)
   * - Doppler, 64QAM, 24 dB
     - 1,574
     - 3.3% / 0
     - 0 / 0
     - 0
   * - Doppler, 64QAM, 28 dB
     - 3,912
     - 47.5% / 0
     - 0 / 0
     - 0
   * - Doppler, 64QAM, 32 dB
     - 9,708
     - 86.4% / 0
     - 0 / 0
     - 0
   * - Band, 256QAM, 24 dB
     - 3,057
     - 8.0% / 0
     - 440 / 3
     - 2 (1)
   * - Band, 256QAM, 28 dB
     - 7,646
     - 51.9% / 0
     - 1,962 / 4
     - 9 (1)
   * - Band, 256QAM, 32 dB
     - 18,724
     - 87.7% / 0
     - 1,554 / 3
     - 1 (1)
   * - Band, 64QAM, 24 dB
     - 3,133
     - 8.1% / 0
     - 0 / 0
     - 0
   * - Band, 64QAM, 28 dB
     - 7,943
     - 52.3% / 0
     - 1 / 0
     - 0
   * - Band, 64QAM, 32 dB
     - 20,164
     - 87.7% / 0
     - 1 / 0
     - 0

At 64QAM and ``LLR_SCALE`` 32 the clipped tones' port LLRs already stand at
+-31, so the clipping hardly shows at the port there. The few port LLRs of ECO 1
that differ from the unbounded model come from the step of 1 above 1,024. The
model note gives the BER at both formats.

Derivative at Q = 2
-------------------

The derivative ``scilly_icic_q2`` is the block at ``Q = 2`` with release 1.2's
function, including ECO 1's ``rho_e`` format. It keeps every port and port
name, both clocks at their periods, the modes ``func`` and ``shift`` with their
16 chains, the twelve macros at their sizes, the 7-cycle slot and the schedule
of windows and lanes, the grade and every target of the requirements. Only its
size is its own, because the requirements scale the size with ``Q``. The
released levels ``scilly_icic`` and ``scilly_icic_eco1`` stay as they are and
rebuild to their released layouts.

We build it because the wider band is where the detector gains. On the Doppler
channel at 32 dB, 256QAM, the float model falls from 4.70e-3 at ``Q = 1`` to
3.42e-3 at ``Q = 2``. The package's first ``Q = 2`` formats (``z`` at 13
bits) gave 3.85e-3, which the formats below bring back to the float figure.

Sources
~~~~~~~

The derivative's RTL is the frozen RTL with ECO 1's patches, then the
derivative's own changes in ``q2/``: a patch for the package (``Q`` and the
formats) and a whole replacement file for each module that is rewritten at
``Q = 2``. Only ``icic_factor`` is rewritten. Every other unit is written for
``Q`` in 1 and 2 and takes its sizes from the package. ``make q2-src``
assembles the copy under ``build/scilly_icic_q2/src``, and the derivative's
design file names every source there.

Formats and words
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value or word
     - ``Q = 1``
     - ``Q = 2``
   * - band tap
     - 20 bits, frac 18
     - 12 bits, frac 10
   * - column pair word (256 bits)
     - 2 antennas x 3 taps x 2 x 20 = 240
     - 2 antennas x 5 taps x 2 x 12 = 240
   * - ``L``
     - 18 bits, frac 15
     - 9 bits, frac 6
   * - ``z``
     - 17 bits, frac 12
     - 17 bits, frac 12
   * - factor store word (128 bits)
     - 22 + 2 x 17 + 2 ``L`` x 2 x 18 = 128
     - 22 + 2 x 17 + 4 ``L`` x 2 x 9 = 128
   * - ``rho_e``
     - ECO 1's, 17 bits
     - the same

The factor store word keeps its layout: ``M`` in bits 15:0, ``E`` in 21:16,
``z`` from bit 22, then ``L(t, t-k)`` for ``k = 1 .. 4``, I below Q. The tone
banks and the soft store keep their words.

The 128-bit word leaves three pairs: ``z`` at 13 bits with ``L`` at 10, ``z``
at 17 with ``L`` at 9, or ``z`` at 21 with ``L`` at 8. ``z`` at 13 bits costs
11.7% of BER on the Doppler channel at 32 dB, and ``z`` reaches 9.0 in the
strong-tone case, so it keeps the 17 bits of ``Q = 1``. Of the fractions of a
9-bit ``L``, frac 6 (range 4) is the one at which every point of the Doppler
and band tables stays within 2% of the float model after pass 2 and no ``L``
of the tables or the bench cases clips (runs ``q2fmt1`` to ``q2fmt4``, model
note, Formats at Q = 2). Pass 1 alone stays 12% above the float model on the
Doppler channel at 32 dB, and pass 2 recovers it.

``L`` still clips beside a deep fade, at both values of ``Q``: a tone with zero
means beside a unit-mean tone at 32 dB gives ``|L|`` up to 33.6 at ``Q = 1``
and 28.6 at ``Q = 2`` (run ``d2count2``). No 9-bit format covers that range
without losing the tables, so the clip stays a saturation. We compared it with
an erasure of the tone (its extrinsic precision set to zero when an ``L`` of it
sits on a rail): on the deep-fade case the erasure moved more port LLRs (493
against 486 at ``Q = 2``) and gave a higher BER (6.09e-3 against 5.82e-3,
5.56e-3 unbounded), so the saturation stays. The released ``Q = 1`` level
clips the same way, 110 terms on the deep-fade case with a BER 0.4% above
unbounded ``L``.

Work per slot
~~~~~~~~~~~~~

Every unit still takes one tone a slot. What grows is the work inside the
slot, counted here in complex products per tone:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``Q = 1``
     - ``Q = 2``
   * - Gram unit: row ``A(t, t-4 .. t)`` and ``b`` from a window of ``4Q+1`` columns
     - 12 + 6
     - 30 + 10
   * - Gram unit: ICI rebuild ``y - H m`` in pass 2
     - 6
     - 10
   * - factor engine: ``u``, ``L``, ``d`` and the forward ``z``
     - about 7
     - about 18
   * - substitution: backward ``x`` and the band of ``A^-1``
     - about 8
     - about 24
   * - demapper, soft symbols, egress, ingress, register port
     - the same
     - the same

The products narrow at ``Q = 2`` (12-bit taps against 20, 9-bit ``L``
against 18), so the Gram unit grows little in area, and the factor engine and
the substitution carry most of the growth.

Recursions
~~~~~~~~~~

At ``Q = 2`` the pivot is

``d(t) = A(t, t) - sum_{k=2..4} |u(t, t-k)|^2 r(t-k) - |u(t, t-1)|^2 r(t-1)``

Only the last term uses the newest reciprocal, so the loop from ``r(t-1)`` to
``r(t)`` is the seven-step loop of ``Q = 1`` (Algorithm). Its input
``g(t) = |u(t, t-1)|^2`` has one slot more:
``u(t, t-1) = A(t, t-1) - sum_m u(t, m) conj(u(t-1, m)) r(m)`` over
``m = t-4 .. t-2``. The products of ``u`` are formed before ``r(t-2)``
arrives, so the loop from ``r(t-2)`` to ``g(t)`` is one product by a real
mantissa, a subtraction, a squared magnitude and the pre-shift by the exponent
of ``r(t-1)``, which must fit one slot. Each term that reaches further back
gets one slot more. The rule for every unit is that only the product with the
newest result stands in a slot's loop, and everything else is formed a slot or
more ahead.

The backward sweep (``x(t)`` from ``x(t+1)``) follows the same rule. The band
of ``A^-1`` does not: ``S(t+1, t)`` takes its products from row ``t+1``, and
``S(t, t)`` then takes its own from row ``t``, two multiply-adds in series in
the slot. The substitution therefore forms the columns ``S(t+k, t)`` for
``k = 2 .. 4`` first and ``S(t+1, t)`` last.

Pass 2 feeds the Gram unit ``2Q`` steps ahead of the row that it emits, so
its sweep trails pass 1's backward sweep by at least four slots plus the
latency of the demapper, the soft-symbol unit and the soft store. Lane control
holds each pass 2 feed until the soft store has been written for its step (a
count of written soft symbols against the feed's step), so the lead follows
from that interlock at either ``Q``, and a feed never reads an entry left from
the window before.

Memory accesses
~~~~~~~~~~~~~~~

The accesses per slot are those of ``Q = 1``: the column store takes one read
(the register window) and at most one write, the tone bank one read and one
write, the factor store one write from the sweep and one read from the
substitution, and the soft store one write and one read. The wider band is
held in the Gram unit's register window of nine columns, not read again.

Floorplan and size
~~~~~~~~~~~~~~~~~~

The floorplan has the topology of the top level: lanes west and east,
mirrored, the column pairs and factor stores in the north row, the tone banks
and soft stores in the south row, the ingress west, the band builder north,
the egress east, and the register port and clock root south. The outline is
1.4 times as wide as high and is sized for 54% utilization of the
derivative's own synthesized cells and macros, so it is larger than the top
level's. It is fixed at the derivative's RTL freeze.

The level was planned at about 130,000 synthesized cells, about 1.3 times the
``Q = 1`` synthesis of 100,499. The specification's cell limit for the
derivative is 150,000, and synthesis may reach 1.5 times it. The first
synthesis of the whole derivative (run ``q2synth1`` on ``19d828f``) gave
152,093 cells, 22,452 of them registers, and 21,169 um2 of standard cells,
1.51 times the ``Q = 1`` synthesis and 17% over the plan. The flat netlist
names no unit on its gates, so each unit was also synthesized alone with the
same script (``tools/unit_cells.sh``, runs ``units-q1`` and ``q2synth1``):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``Q = 1`` cells
     - ``Q = 2`` cells
     - Ratio
     - ``Q = 2`` registers
   * - Gram unit
     - 14,321
     - 20,932
     - 1.46
     - 2,963
   * - factor engine
     - 9,037
     - 19,662
     - 2.18
     - 2,488
   * - substitution
     - 9,326
     - 15,206
     - 1.63
     - 2,195
   * - soft-symbol unit
     - 6,465
     - 6,571
     - 1.02
     - 802
   * - lane control
     - 2,793
     - 2,799
     - 1.00
     - 930
   * - lane, whole
     - 42,580
     - 65,510
     - 1.54
     - 9,832
   * - band builder
     - 3,998
     - 5,055
     - 1.26
     - 1,316
   * - ingress, egress, register port, crossing
     - 5,229
     - 5,229
     - 1.00
     - 1,484

The lane carries the growth, and within it three units are more than 20% off
the plan's reading that the Gram unit grows little:

- The Gram unit grows by 46%, not a little. Its products narrow from 20 to 12
  bits, but the register window holds nine columns of 240 bits against five
  (2,160 flops a lane against 1,200), and the row has five entries of
  up to ten products each, whose adder trees do not narrow with the taps.
- The factor engine grows 2.18 times. It does about 18 complex products a row
  against 7, with seven product units where ``Q = 1`` has three, and keeps
  four rows of ``u`` terms in its history. Its latency rose from 18 to 26
  cycles because the three levels of ``u`` are formed one after another.
- The substitution grows 1.63 times, less than its 24 products against 8
  suggest, because the 9-bit ``L`` halves the width of each Booth product.

Logic power grows with the logic while the macros'
power does not, and the outline grows with the logic, so the power density
stays near the top level's. The top level's static drop is 1.82% of the 2%
limit, and the derivative's is 1.81% on VSS and 1.23% on VDD with the
assumed bumps over its whole die (run ``q2ir2``).

Timing fixes and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of the whole derivative (run ``q2place1``) read
-194.0 ps of setup slack at SS before the clock tree, with 1,777 endpoints
short, against a goal of -56 ps (5% of the period). The worst paths had a
register of high fan-out in front of a wide product or adder tree: the Gram
unit's one-hot phase register into its operand selects (300 to 400 ps of
buffers), the substitution's Booth digits into its carry-save tree, and the
egress's ``llr_ready`` into the 53-bit port multiplexer. The fixes keep every
unit's function bit for bit and its latency at its ports:

- Gram unit: selects decoded a cycle early into their own registers, the
  off-diagonal products and the right-hand side's start registered, operand
  registers copied per part, and the residual finish and off-diagonal start
  taken out of the shared trees.
- Substitution: Booth digits and divisors copied per consumer, the carry-save
  tree ended at six rows with the sum finished over the sum and write stages,
  and the half-adds written as prefix adders.
- Egress: the next port beat chosen from registers alone, so ``llr_ready``
  only enables the port registers.
- Factor engine: no subtraction in the pair units, saturation decided beside
  the shifter, and the pivot loop's spare cycle used to register the squares.

At the freeze the derivative places at -73.2 ps with 206 endpoints short
(run ``q2place2``), 17 ps short of the goal. The worst paths left are the
Gram unit's off-diagonal lines and the factor engine's mantissa products, each
a product tree behind one operand register. The flow's repair after the clock
tree closes them (+10.9 ps at SS in run ``q2flow2``).

The goal of -56 ps at placement was missed, and stands as a listed miss of
the derivative. Three attempts were made: the timing fixes above (-194.0 ps
to -73.2 ps, ``q2place2``), the packed arrays of ``927fe77`` that followed
the freeze (-85.5 ps with 420 endpoints short, ``q2place3``), and mantissa
products split in four in the factor engine (-86.2 ps, ``q2place4``, not
kept). The cause is the depth of the Gram unit's and the factor engine's
product trees behind their operand registers, and placement moves each group
by about 30 ps from run to run, so one placement of the same logic in lane 0
and lane 1 differs by about 40 ps. The goal belonged to the RTL work before
the freeze, which is over, and the routed layout meets setup in every mode
and corner (+39.8 ps at SS in the whole sign-off run ``q2sig2``).

The derivative's RTL is frozen at commit ``8758cab``. Its synthesis there
(run ``q2synth2``) has 162,194 cells, 26,722 of them registers. The timing
fixes added about 10,100 cells, most in the Gram unit (24,991 cells against
20,932) and the substitution (16,882 against 15,206). The outline is frozen
in ``q2/outline.frozen``: die 306.936 x 219.240 um (67,292.7 um2), core
302.616 x 214.920 um, from 54% of the synthesized cells (23,137.1 um2) and
the macros (11,938.1 um2). It stands in the derivative's limits as a goal on
``die_area_um2`` of at most 67,293 um2, which sign-off's ``goals`` check
judges. Later RTL changes of the derivative need a reason from a report, a
review or a failing test.

One such change followed, at ``927fe77``, for sign-off's comparison of the
layout with the RTL, which left 3,838 of 21,502 next states unproved in the
first whole run (``q2sig1``). The reading of the RTL names the bits of a
multi-dimensional unpacked array by its first index and a folded bit, and
synthesis by every index, so 5,220 registers found no partner. The Gram
unit's, substitution's and demapper's register arrays are now packed, and
both name them by one bit index. The factor engine's operand selects were
``unique case`` statements on the one-hot stage register, whose result the
RTL leaves open when two stages are set; they are plain ``case`` statements
now, so the result is defined in every state. Function, latency and
registers are unchanged, the synthesis has 161,821 cells, and the frozen
outline stays.


ECO 2: resets and the configuration crossing
--------------------------------------------

ECO 2 changes the configuration crossing so that a core reset loses no status
and the first symbol after a core reset runs on the configuration written
during it, as the interface note states (Resets). The ECO is applied to release
1.2's layout as level ``scilly_icic_eco2``, which keeps the LEF, pins,
outline, clock trees and the place of every cell of release 1.2. The
derivative takes the same patch and is laid out again. Releases 1.1 and 1.2
rebuild to their released layouts, as the start of ECO 2, and are kept as the
record of their releases. They do not have the change.

Design
~~~~~~

- The status gather (error pulses, delivered symbols) is cleared by
  ``hresetn`` and no longer by the core reset, and ``hresetn`` holds back new
  status transfers. An ``hclk`` register copies ``hresetn`` and a two-stage
  synchronizer brings the copy into ``clk_core``, because a port timed
  against ``hclk`` cannot reach a ``clk_core`` register within the 1.0 ns
  bound of the crossings.
- A status request is cut only when both resets are asserted, for a random
  state at power-up. A request cut while the other side runs could reach the
  slower ``hclk`` side late and be paired with the next request, which loses
  or doubles a count.
- The pending flag of the settings crosses into ``clk_core`` through a
  two-stage synchronizer. The core sets ``config_valid`` and clears the fetch
  request only while its acknowledge is up and the flag is down. The flag is
  cleared on the same edge as the next request rises but crosses apart from
  it, so it is judged from a cycle after the take, when it has caught up. A
  word with a write behind it leaves the core fetching, so the write arrives
  with the next transfer. When ``hresetn`` clears the flag, the fetch request
  starts that transfer, or the word already taken stands.
- The patch changes the next state of 29 registers (``config_valid``,
  ``fetch``, ``status_request``, ``errors_pending``, ``symbols_pending``,
  ``errors_holding`` and ``symbols_holding``) and adds five:
  ``host_running`` and the two flops of each new synchronizer.

Waits
~~~~~

Each synchronizer is taken as up to three edges of its clock (two stages and
one for a late resolution), and the step that follows it as one more edge, so
each crossing of a handshake line costs four edges of the far clock. A
transfer already in flight must finish its four phases first. The clock
periods have a ratio of three.

.. list-table::
   :header-rows: 1

   * - Wait
     - Steps, in edges of ``hclk`` and of ``clk_core``
     - Longest
   * - Configuration write to the core's take
     - the round trip in flight (core 4, ``hclk`` 4, core 4, ``hclk`` 4), then
       the request and the take (core 4)
     - 8 ``hclk`` and 12 core cycles, 12 ``hclk`` cycles
   * - ``llr_last`` to ``SYMBOLS``
     - the gather (core 1), the round trip in flight (``hclk`` 4, core 4,
       ``hclk`` 4, core 4), then the request and the register update
       (``hclk`` 4)
     - 12 ``hclk`` and 9 core cycles, 15 ``hclk`` cycles
   * - Core reset release to the settings, with a write during the reset
     - the refused take, then a round trip (``hclk`` 4, core 4, ``hclk`` 4),
       the request and the take (core 4) and the acceptance (core 1)
     - 8 ``hclk`` and 9 core cycles, 33 core cycles
   * - ``hresetn`` at power-up to the last status that can land
     - the copy and its synchronizer (``hclk`` 1, core 4), a start from the
       random gather up to that edge, then the request and the register update
       (``hclk`` 4)
     - the sixth rising ``hclk`` edge
   * - ``hresetn`` rising to the gather counting again
     - the copy and its synchronizer (``hclk`` 1, core 4)
     - 1 ``hclk`` and 4 core cycles, under 3 ``hclk`` cycles

A status transfer that lands while ``hresetn`` is low is dropped, so at
power-up the random state of the gather reaches no register when ``hresetn``
is low over six rising edges. The core reset must not end before the third of
them. The status request is then cut while both resets are asserted, and the
settings request, cleared at the first edge, has settled at 0 in the core's
synchronizer when the core first takes, so the core never starts on the
holding register's random content. After the cut, the last stale
acknowledge reaches the core at least one ``hclk`` edge before the gather can
start again. Scan shift leaves the same random state as power-up.
