Design review
=============

The plan was reviewed before design work, and again later on a second reading
of the plan against the requirements. Each case below was worked through the
plan step by step. The table keeps the failing case, its severity, the fix or
the reason for none, and the test or run that covers it.

First review
------------

==  ========  ===============================================================  ================================================================  ===================================================
ID  Severity  Failing case                                                     Fix                                                               Covered by
==  ========  ===============================================================  ================================================================  ===================================================
R1  high      The pass 2 back substitution of a window waited for the lane's   The pass 2 backward sweep starts when its pass 2 sweep ends,       bench run ``isolated``
              next window, so the last two windows of a lone symbol never      whether or not another window has arrived.
              left the block.
R2  high      Overlap tones go to both lanes, but the busy lane freed its      Pass 1 sweeps up and pass 2 down, and the column store's address   bench run ``workload`` (``symbol_cycles``)
              first column slots only 34 slots into its pass 2 sweep, so a     map reverses on alternate windows, so slots free in the order
              symbol took about 32,000 of 32,130 cycles.                       that the next window fills them.
R3  high      A core reset alone at tone 1,500 of the FFT stream and 800 of    Symbols are closed by the tone count. Streams carry ``_first``     bench runs ``core_reset`` and ``framing``
              the estimates left the streams offset, and the block hung.       and a symbol number; after a core reset each discards to its
                                                                               next ``_first``, and a window starts only on matching numbers.
R4  high      Registers behind a closed clock gate never saw their             Every clock gate's enable is ORed with its domain's reset.         four-state reset simulation; bench run ``hclk_reset``
              synchronous reset, so ``irq`` was unknown after power-up.
R5  high      The register port stayed in reset two cycles after AHB had       ``hresetn`` is used as delivered. The three handshake flops are    bench runs ``hclk_reset`` and ``core_reset``
              released it, and the ready outputs stayed high for a cycle       cleared asynchronously by the synchronized core reset.
              after ``rst_core_n`` fell.
R6  medium    A modulation change between back-to-back symbols was applied     A configuration snapshot is taken at each symbol's first beat      bench run ``config_change``
              inside the earlier symbol's last windows.                        and carried with its windows.
R7  medium    South-row macros facing north needed R270 and did not fit.       Every macro is R0 or MY; each lane's tone banks face each other    floorplan check in CI; placed layout picture
                                                                               across a channel and its soft store faces a second one.
R8  medium    The Gram unit did not fit the 20 um channel between its          Only the read registers and hold buffers stay in the channel. The  placed density map and placed timing
              column pair.                                                     Gram arithmetic sits below the pair, behind one more register.
==  ========  ===============================================================  ================================================================  ===================================================

Second review
-------------

==  ========  ===============================================================  ================================================================  ===================================================
ID  Severity  Failing case                                                     Fix                                                               Covered by
==  ========  ===============================================================  ================================================================  ===================================================
S1  high      With 936 tones the last window, moved back to end on the last    Every window stays on the 224-tone grid and the last one is        bench run ``carrier_widths``; model test of the
              tone, overlapped two earlier ones. A tone then belonged to two   filled past tone ``N-1`` with generated zero beats, so no tone     window list
              windows of one lane and the stream and the lane waited on each   lies in more than two windows.
              other.
S2  high      The symbol number wraps from 13 to 0. A core reset across the    Numbers are compared only at ``_first`` on both streams, and       bench run ``core_reset`` (reset across the wrap)
              wrap made a plain comparison discard the wrong stream, and the   order is the sign of their 4-bit difference.
              streams then paired one symbol apart without an error.
S3  high      The first symbol after a core reset could be taken before the    ``tone_ready`` and ``chest_ready`` stay low after a core reset     bench run ``core_reset`` (beat waiting at release)
              configuration fetch had arrived, so it was framed with an        until the configuration has arrived in ``clk_core``.
              unknown tone count.
S4  medium    No check held clock nets to the 60 ps transition limit, since    A project script checks every clock net against 60 ps in every     own clock transition check at sign-off
              the locked limits carry only the 120 ps data limit.              mode and corner.
S5  medium    Registering every input broke the LLR and AHB handshakes: a      ``llr_ready`` and the AHB address phase feed next-state logic      bench runs ``backpressure`` and ``hclk_reset``
              beat was sent twice, or a read returned old data.                directly, within the port budgets.
==  ========  ===============================================================  ================================================================  ===================================================

The budgets were recomputed with no fault found: the outline (52.5% at
230 x 165 um), the port budgets, hold at the ports and memory inputs at FF,
the pivot loop, pins per edge, and the clock spine's slew and IR drop.
