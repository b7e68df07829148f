Front end, register port and wrappers
=====================================

The front end turns the two input streams into windows for the lanes. The tone
ingress takes the west port, frames symbols by the tone count, matches the
symbol numbers of both streams and dispatches windows. The band builder takes
the north port and turns each estimate into a band column. Both feed the lanes
through the channels of the specification (Lane interface). The register port
and the configuration crossing live mostly in ``hclk`` and hand the settings to
``clk_core``.

Stream pipeline
---------------

Each stream has the same three stages:

- A port register takes ``_valid``, ``_data``, ``_first`` and ``_symbol``
  with no logic in front of it, and a copy of ``_ready``. A beat is in the port
  register when both copies are 1.
- A four-entry FIFO follows. Entry 0 is always the head, so the framing logic
  and the column arithmetic start from a register.
- A lane stage holds the beat offered to the lanes, with one address per lane.

``tone_ready`` and ``chest_ready`` come from flops that the synchronized core
reset clears asynchronously. Ready is 1 in the next cycle only if the FIFO keeps
room for the beat in the port register, the beat that may be taken in this
cycle and one more. This gives one beat a cycle and never looks at the valid.
Ready stays 0 until ``config_valid``.

The band builder forms ``gamma_d * s`` for every distance between the port
register and the FIFO, and rounds in front of the lane stage. Rounding half up
reduces to a carry into the kept bits: ``p[SHIFT-1]`` for ``+p``, and
``~p[SHIFT-1] | (p[SHIFT-2:0] == 0)`` for ``-p``, which is ``~p + 1``. The
largest slope tap at ``Q = 1`` is ``652 * 2048 / 16 = 83,456``, well inside 20
bits, so no tap saturates. The column matches ``band_column`` of the model bit
for bit.

Framing and matching
--------------------

Each stream is in one of three modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - The stream
     - Leaves when
   * - seek
     - drops beats up to a ``_first`` (with ``_LONG`` set once its symbol's count was reached)
     - the head is a ``_first``
   * - wait
     - stands at a ``_first`` and pops nothing
     - the symbol starts (run), or the stream is behind (seek)
   * - run
     - sends one beat position a cycle while its window has been dispatched
     - the last window's local tone 255 is sent

The ingress decides when both streams wait, both lane stages are empty and the
configuration is valid. The decision is registered and acted on one cycle
later, which is safe because neither head moves while its stream waits. A
stream is behind when the 4-bit difference of its number less the other's is
negative. A difference of 8 therefore makes the tone stream the one that skips.

In run mode a position below ``N`` takes the head. A ``_first`` at the head
before position ``N`` sets ``_SHORT`` and turns every later position of the
symbol into a zero beat. Positions from ``N`` to the end of the last window are
zero beats with no input. The run state (window 0, local 0, ``N``, the last
window flag) is loaded in every cycle outside run, so the start pulse drives
only the mode.

Window dispatch
---------------

The ingress offers window ``w`` of the open symbol to lane ``(w + first
lane) mod 2``. Windows 0 and 1 go out at once. Window ``w >= 2`` goes out only
when both streams have delivered every beat of window ``w-2`` to its lane,
counted at the lane stage's output, because a lane takes every beat as one of
its newest window. A stream has delivered window ``w-2`` when its next position
is past local 32 of window ``w-1``, or at local 32 with its lane stage empty.
The symbol start waits for both lane stages to empty for the same reason, since
its second window goes to the lane of the previous symbol's last window.

An overlap beat carries two addresses (local ``l`` of window ``w`` and
``l + 224`` of window ``w-1``). Lane ``l`` sees ``valid`` only while the other
lane is ready or not addressed, so the beat moves to both lanes in one cycle.

The configuration is snapshot while the tone stream waits, that is up to the
cycle of the start, with ``TONES`` used as at least 64, ``NOISE`` at least 16
and ``VAR_FLOOR`` at least 1. Every window of the symbol carries the snapshot.

.. list-table:: Signals between the tone ingress and the band builder
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``symbol_start``
     - ingress
     - registered pulse, both streams enter run mode
   * - ``symbol_tones``
     - ingress
     - ``N`` of the current settings, at least 64
   * - ``symbol_lane``
     - ingress
     - lane of the next window
   * - ``chest_skip``
     - ingress
     - registered pulse, the estimate stream drops its ``_first`` and seeks
   * - ``windows_sent``
     - ingress
     - windows of the open symbol taken by their lanes
   * - ``chest_waiting``, ``chest_waiting_symbol``
     - builder
     - the estimate stream waits with its lane stage empty, and the number at its head
   * - ``chest_reach``
     - builder
     - the highest window that the estimate stream lets the ingress dispatch

Register port
-------------

The address phase is captured when ``hsel & hready & htrans[1]``. A write
takes effect at the end of its data phase. Every register has a next value that
includes the write in its data phase and the error events of the cycle, and a
read returns the next value in the data phase that follows, so a read right
behind a write returns the written value. ``irq`` is registered from the next
values of ``ERROR`` and ``IRQ_ENABLE``, so it changes in the same cycle as the
registers. ``STATUS`` reads ``CONFIG_BUSY`` as 1 in the cycle right after the
write that starts a transfer.

Configuration crossing
----------------------

Two four-phase handshakes cross the clocks, one for the settings and one for
the status. Every handshake synchronizer is left out of the resets, so it
always shows the far side's true level. A status request is cut only when both
resets are asserted, so a reset of one side neither loses nor repeats a status
transfer. ``hresetn`` clears the settings' pending flag and request, so it can
cut a settings transfer, which the core then takes whole or not at all.

- Settings: a configuration write sets a pending flag. A transfer starts when
  the flag or the core's fetch request is up and the handshake is idle, and
  loads the holding register, which has no reset. The core takes the holding
  register when the synchronized request rises. The core reset sets the fetch
  request. While the core's acknowledge is up, the pending flag, as the core
  sees it through a synchronizer, decides: down, the core sets
  ``config_valid`` and clears the fetch request; up, a write waits behind the
  word, and the core fetches again. ``CONFIG_BUSY`` is the pending flag, the
  request or the synchronized acknowledge.
- Status: the core gathers error pulses and delivered symbols since the last
  transfer, and sends both at once. ``hresetn``, which an ``hclk`` register
  copies and a synchronizer brings into ``clk_core``, clears the gather and
  holds back new transfers. The core reset does neither. The ``hclk`` side
  sets the ``ERROR`` bits and adds the count to ``SYMBOLS``. Its acknowledge
  follows the request also during ``hresetn``, so status sent during that
  reset is taken once and dropped.

After a core reset with no write during it, the settings arrive a few core
cycles after release, since the fetch transfer starts while the core is still
in reset. With writes during the reset, one more transfer follows. The longest
waits are derived in the specification (ECO 2).

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Kit cell
   * - ``icic_sram_256x64``, ``icic_sram_256x128``, ``icic_sram_256x32``
     - ``clk, scan_en, ce, we, addr[7:0], wdata, rdata``
     - ``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_256x32``
   * - ``icic_clock_gate``
     - ``clk, enable, test_enable, gclk``
     - ``ICGx1_ASAP7_75t_R``
   * - ``icic_sync #(WIDTH)``
     - ``clk, rst_n, d, q``
     - two flops, synchronous reset
   * - ``icic_reset_sync``
     - ``clk, rst_in_n, test_mode, rst_out_n``
     - two flops, asynchronous assertion

``scan_en`` gates ``ce`` and ``we`` of a memory, which is enough to keep the
array and the read register still. The read register loads one cycle after a
read, so ``rdata`` is valid two cycles after the request and holds until the
next read returns. The models in ``tb/models`` store the write data (the kit's
views OR it into the word) and keep ``rd_out`` while ``ce_in`` is 0.

Verification
------------

``tests/unit/frontend/run.sh`` and ``tests/unit/ahb/run.sh`` run every bench
and end with a list of the runs. The front-end cases come from
``frontend_cases.py``, which frames the input streams with the band model and
writes the expected windows, tone beats and columns of each lane.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Result
   * - wrappers, two and four states
     - writes, reads two cycles late, held data, scan gating, clock gate, reset synchronizer
     - pass, and fails on a wrong expected word
   * - basic, 20 seeds
     - seven symbols from 64 to 700 tones, a configuration per symbol, random stalls on every channel
     - pass
   * - errors, 20 seeds
     - early and late ``_first`` on each stream, stray symbols on either side, also across the wrap
     - pass, with 1, 3, 1, 5 and 4 error pulses as expected
   * - reset, 20 seeds
     - core reset in mid-traffic, ready low in reset and until the settings arrive, streams resuming mid-symbol
     - pass
   * - basic with the last beat of a symbol held, 8 runs
     - the start waits for both lane stages
     - pass
   * - basic at full rate
     - every valid and ready high
     - 3,136 beat positions in 3,168 cycles
   * - basic and errors at ``Q = 2``
     - columns of five taps
     - pass
   * - basic and reset, four states
     - no unknown reaches a check
     - pass
   * - corrupted column, one bit
     - the bench fails on a bad expectation
     - fails as it must
   * - register port, two and four states
     - every register and reset value, byte and halfword lanes, unused addresses, a transfer in the
       first cycle after ``hresetn``, W1C against an event in the same cycle, writes while busy, both
       resets alone and during a transfer, error and symbol status
     - pass, and fails on a wrong ``ID``

Every check of both benches was seen to fail once. Besides the corrupted
inputs, hand-made changes to the RTL (not kept) were caught: a clear that beats
an event, a read without the write forwarded, no queued transfer, no fetch,
wrong byte lanes, ``CONFIG_BUSY`` a cycle late, a reset status acknowledge, a
late ``irq``, a flipped symbol order, an overlap beat sent to one lane,
rounding without the tie term, live settings in place of the snapshot, drops
counted as ``_LONG`` after a skip, a reach that ignores the lane stage, and a
start that ignores either lane stage.

Timing
------

The quick SS synthesis check (``tools/unit_timing.sh``, 1,000 ps) meets the
clock by the synthesis estimate, with 2 ps to spare on the band builder and
6 ps on the tone ingress. The timing report of the written netlists does not:
it shows -139 ps on the builder's rounding into the lane stage and -68 ps on
the ingress's ``windows_sent``. Synthesis trades spare time for area until its
own estimate just meets the clock, and the report, which sees the netlist with
no sizing or buffering, then falls short wherever there was spare time. A
build of both units for speed, run by hand and not kept in the project, gives
+508 ps and +541 ps in the same report at 10% and 5% more area, so the paths
are short enough. This check stays open
until the flow's placed timing of the top covers these units.
