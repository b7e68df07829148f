First CI run in a clean clone
=============================

``.ci/run`` was run once as CI runs it: in a fresh clone of commit ``7e885f0`` with a copy of the
shared folder beside it, with ``CI=true`` and an empty ``HOME``. It closed with
``ci: 13 passed, 1 failed`` and exit 1, after about 15 minutes of steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - function (lock, design, bench)
     - failed: lock and design passed, all 9 bench runs failed at their final register checks
     - 37 s
   * - pytest and the 9 unit scripts
     - passed
     - 56 s in all
   * - place (synthesis, floorplan, placement with its checks)
     - passed
     - 144 s
   * - equivalence (two jobs)
     - passed
     - 152 s
   * - early sign-off on the placed DEF
     - passed (PARTIAL)
     - 508 s
   * - floorplan and scan check
     - passed
     - 13 s

The bench failures are the RTL's and the bench's, for example
``STATUS reads 00000000, so SYMBOLS is 0 where 4 to 4 symbols were delivered`` in the workload run.
The mutant step was not run, because it waits for a bench that passes.

At this commit the layout figures were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 167,523, of them 23,912 registers
   * - Die and core
     - 305.424 x 218.160 um, core 301.104 x 213.840 um
   * - Placed standard cells
     - 229,575, utilization 62.1%, overflow 0.0990
   * - Placed timing at SS, functional mode
     - WNS -20.5 ps, TNS -158.8 ps, hold +8.2 ps with ideal clocks
   * - Stage times
     - synthesis 35 s, floorplan 25 s, placement 84 s

The shift mode of the same layout, timed at FF with ``constraints/shift.sdc`` and ideal clocks, had
482 ps of setup slack and a hold miss of -6.8 ps (TNS -24.0 ps), worst at a tone bank's data pin::

  Startpoint: u_ingress.lane_tone_word[55]$_DFFE_PP_
  Endpoint: u_lane0.g_tone_bank[0].u_tone_bank.u_macro
           -6.8   slack (VIOLATED)

Hold repair after the clock tree has to cover the fakeram inputs in both modes.

The early sign-off run is over half of the time. Once mutants run, the CI will need more than the
20 minutes it aims at, and the mutant step is bounded at 60 minutes.

Second run
----------

A second clean-clone run at commit ``b656b80``, after the chain and report changes of the flow, gave
the same verdicts (``ci: 13 passed, 1 failed``) in 899 s of steps. The design had shrunk to 146,037
synthesized cells (21,712 registers) and 202,409 placed cells, on a die of 293.706 x 209.790 um
(core 289.386 x 205.470 um). Placed timing at SS was WNS -23.2 ps and TNS -126.4 ps, hold +8.9 ps,
utilization 62.0%, SLVT 14.5%. Two pins were over the 120 ps slew limit after placement repair::

  rebuffer57169/A                       120.00  183.93  -63.93 (VIOLATED)
  _219302_/SN                           120.00  183.86  -63.86 (VIOLATED)

These are left to the repair after the clock tree.
