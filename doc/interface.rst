Scilly-ICIC interface
=====================

This note gives what is seen at the ports and registers of ``scilly_icic``:
the signals, the transfers, the order of results, and the outcome wherever two
requests meet on one address or resource. The arithmetic behind the LLRs is
the specification's, and the reference model in ``model/`` gives every
expected value bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``tone_valid``
     - in
     - 1
     - clk_core
     - a tone beat is offered
   * - ``tone_data``
     - in
     - 64
     - clk_core
     - ``y`` of antenna ``r`` in bits ``[32r+31:32r]``, I in the low half
   * - ``tone_first``
     - in
     - 1
     - clk_core
     - the beat is a symbol's first tone
   * - ``tone_symbol``
     - in
     - 4
     - clk_core
     - symbol number in the slot, 0 to 13
   * - ``tone_ready``
     - out
     - 1
     - clk_core
     - the block takes the beat offered
   * - ``chest_valid``
     - in
     - 1
     - clk_core
     - a channel estimate beat is offered
   * - ``chest_data``
     - in
     - 96
     - clk_core
     - antenna ``r`` in ``[48r+47:48r]``: ``h_i``, ``h_q``, ``s_i``, ``s_q``, 12 bits each from the bottom
   * - ``chest_first``
     - in
     - 1
     - clk_core
     - the beat is a symbol's first tone
   * - ``chest_symbol``
     - in
     - 4
     - clk_core
     - symbol number in the slot
   * - ``chest_ready``
     - out
     - 1
     - clk_core
     - 
   * - ``llr_valid``
     - out
     - 1
     - clk_core
     - an LLR beat is offered
   * - ``llr_data``
     - out
     - 48
     - clk_core
     - port LLR of label bit ``k`` in bits ``[6k+5:6k]``
   * - ``llr_last``
     - out
     - 1
     - clk_core
     - the beat is the symbol's last tone
   * - ``llr_symbol``
     - out
     - 4
     - clk_core
     - number of the symbol the beat belongs to
   * - ``llr_ready``
     - in
     - 1
     - clk_core
     - the decoder takes the beat offered
   * - ``hsel`` ...
     - in
     - 
     - hclk
     - AHB-Lite subordinate: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - always 1
   * - ``hresp``
     - out
     - 1
     - hclk
     - always 0 (OKAY)
   * - ``hrdata``
     - out
     - 32
     - hclk
     - 
   * - ``irq``
     - out
     - 1
     - hclk
     - any enabled ``ERROR`` bit
   * - ``clk_core``
     - in
     - 1
     - 
     - 900 MHz core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - 300 MHz register clock, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - register port reset, active low, released on an ``hclk`` edge
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 16
     - 
     - chain inputs, 15 on ``clk_core`` then one on ``hclk``
   * - ``scan_out``
     - out
     - 16
     - 
     - chain outputs

All four streams move a beat on a rising ``clk_core`` edge where both valid
and ready are 1. A source must hold a beat and its valid until it moves.
``tone_ready`` and ``chest_ready`` may fall without a beat offered, and never
depend on the valid in the same cycle. ``llr_valid`` stays 1 until the beat
moves.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block (func)
     - Inside the block
   * - tones, west
     - 720 ps in and out (65% of 1.111 ns)
     - one register and wire
   * - estimates, north
     - 500 ps in and out
     - one register and wire
   * - LLRs, east
     - 440 ps in and out
     - ``llr_ready`` feeds the output register's next state
   * - AHB, south
     - 50% of 3.333 ns
     - address phase feeds next-state logic
   * - all, shift
     - 50% of 10 ns
     - 

Every data input goes straight into a register, and every output comes
straight from one. The two exceptions are ``llr_ready``, which must steer the
output register in the same cycle so that no beat is lost or sent twice, and
the AHB address phase, which must be seen in the cycle of the transfer so that
a read returns its data in the data phase. Minimum delays are 0.

Symbols
-------

A symbol has ``N`` tones, the ``TONES`` value taken at the symbol's first
beat (at least 64). Both input streams carry the same symbol, tone 0 first.

#. A symbol starts when both streams offer a beat with ``_first`` and the same
   ``_symbol``. If the numbers differ, the stream that is behind discards beats
   up to its next ``_first`` and ``SYMBOL_SKIP`` is set. A stream is behind
   when the 4-bit difference of its number less the other's is negative, so 0
   is ahead of 13.
#. The block takes ``N`` beats on each stream. A beat with ``_first`` that
   comes before the ``N``-th ends the symbol early: the missing tones are
   processed as zeros, ``TONE_SHORT`` or ``CHEST_SHORT`` is set, and the beat
   opens the next symbol.
#. Beats after the ``N``-th and before the next ``_first`` are dropped, and
   ``TONE_LONG`` or ``CHEST_LONG`` is set.
#. The two streams run independently within a symbol. Either may stall for any
   time without loss.

The block sends ``N`` LLR beats a symbol, tone 0 first, with ``llr_last`` on
tone ``N-1`` and ``llr_symbol`` the symbol's number. Symbols come out in the
order they came in. Each beat holds eight LLRs, and a lower modulation fills
the low ``2, 4`` or ``6`` of them and sends zeros above. A positive LLR favours
a 0 bit. Port LLRs are ``round(LLR * LLR_SCALE / 256)`` of the internal LLR in
sixteenths of a nat, saturated to +-31.

With inputs always valid and the output always ready, back-to-back 3,276-tone
symbols leave at a steady rate of one every 32,100 cycles or less. A symbol
followed by no other comes out whole within one symbol time (32,130 cycles) of
its last input beat.

Registers
---------

The map, fields and reset values are the specification's (Registers). The
port accepts a transfer in every cycle, answers with no wait state and OKAY,
and returns read data in the data phase. Byte and halfword writes change only
the addressed byte lanes. A read of an unused address returns 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ERROR`` write-one-to-clear and a new error event of the same bit in
       one cycle
     - The event wins: the bit is 1 after the cycle. A clear of other bits in
       the same write still acts.
   * - Configuration write while a transfer is in flight
     - The transfer in flight completes with its values. One more transfer
       follows with the values current when it starts, so the core ends with
       the last write.
   * - Configuration write in the cycle in which a transfer starts
     - The transfer carries the values from before the write, and one more
       transfer follows with it.
   * - Configuration write during a symbol
     - The open symbol keeps its snapshot. The write applies from the next
       symbol that starts after the core has the new values. A symbol starts
       only once the symbol before has gone to the lanes, so its first beats
       may already have been taken.
   * - Read of ``STATUS`` while a symbol completes
     - Either count may be read. ``SYMBOLS`` never moves back and never skips.
   * - Overlap tone (in two windows)
     - One beat is written to both lanes at once, and moves only when both can
       take it. The order of the two writes is not visible.
   * - Tone and column stores, factor and soft stores within a lane
     - The later user waits on an address comparison. No result depends on the
       timing.
   * - Both lanes with a result for the egress
     - Results leave in window order. The lane that does not hold the next
       window waits.
   * - ``_first`` on both streams, numbers equal
     - The symbol starts. A beat on either stream may move first.

Resets
------

``rst_core_n`` alone
   It acts at once and asynchronously. ``tone_ready``, ``chest_ready`` and
   ``llr_valid`` fall in the same cycle, so no beat moves while the reset is
   low. Every symbol in flight is lost, and no partial symbol is sent. A symbol
   whose ``llr_last`` beat has moved is delivered, and is counted once in
   ``SYMBOLS`` however soon the reset follows. An error event before the reset
   is set in ``ERROR`` in the same way. A reset that falls just before a
   ``clk_core`` edge reaches ``llr_valid`` and the count along different paths,
   so a beat at that edge may move at the port and not be counted. Registers on
   the ``hclk`` side keep their values. After release the core fetches the
   configuration from the register port and keeps both ready outputs low until
   it has it, which takes at most 40 core cycles when no write follows the
   release. A configuration write that ends at least two ``hclk`` cycles before
   ``rst_core_n`` rises applies to the first symbol after release, also when
   that symbol waits at its ``_first`` beat. A later write applies to it or to
   the next symbol. Each stream then discards beats up to its next ``_first``.

``hresetn`` alone
   At the first rising ``hclk`` edge with ``hresetn`` low the registers return
   to their reset values and ``irq`` falls. The core is not told, and goes on
   with the configuration it last received until the next configuration write.
   A configuration write that ends within 12 ``hclk`` cycles before ``hresetn``
   falls may or may not reach the core. The core then holds the registers as
   they stood at one ``hclk`` edge, with or without that write, never fields
   from different edges. A core that waits for its configuration after a core
   reset may go on waiting while ``hresetn`` is low. If ``hresetn`` clears the
   write that it waits for, it starts on the word that it holds, from before
   that write, or on the reset values. A transfer in the first ``hclk`` cycle
   after release is taken. Status that the core reports during the reset is
   lost, and ``SYMBOLS`` counts from 0 again. A symbol whose ``llr_last`` moves
   while ``hresetn`` is low, within three ``hclk`` cycles after it rises, or
   within 15 ``hclk`` cycles before it falls, may or may not be counted, and is
   never counted twice.

Both
   The block starts with the reset values. At power-up, after scan shift,
   and whenever both resets are asserted together, ``hresetn`` must be low
   over at least six rising ``hclk`` edges, and ``rst_core_n`` may be
   released only after the third of them.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. Each of the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]``.
Whether a chain inverts depends on the layout, and the integration notes
(Scan) give each chain's parity. The memories
ignore their inputs while ``scan_en`` is 1. The three handshake flops and the
reset synchronizers are not in the chains.
