Release 2.5 run
===============

Release 2.5 is commit f064e9d (tag v2.5). One ``make signoff`` ran from a
clean checkout of it in the work area, with an empty build folder and the
thread counts that the Makefile pins. It exited 0 after 3 h 55 min
(14,094 s), within the four-hour budget, with the four delivered
configurations signed off with the release bars::

   SIGNOFF PASS bwm-base-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-lowpower: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bwm-narrow-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-narrow-lowpower: 30 passed; not applicable: frozen, antenna, levels, faults

In each, the rebuilt check passed 20 of 20 items (every committed view and
digest equal to the one built from the layout), and the record check 17 of
17. The 2.4 configuration planted its five gating faults, and each failed
its bench as in release 2.4. A first run of an earlier commit was stopped
after three minutes to take a clean-up of the abstract check, and started
again from f064e9d with a fresh checkout and an empty build folder.

Schedule
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Time
     - Step
   * - 0:00 to 0:23
     - every earlier layout rebuilt, the four delivered ones to GDS, and
       each final DEF against its release digest (10 of 10 as released)
   * - 0:23 to 0:27
     - the views of the four layouts; all 80 committed files came out byte
       for byte equal to the committed ones
   * - 0:27 to 2:06
     - 1.1 base and 2.4: sign-off command done at 1:17 and 1:21, own checks
       after it, DRC stand-ins done at 1:51 and 2:06; ``make handoff-check``
       beside them, done at 0:37
   * - 2:06 to 3:52
     - 1.1 narrow and 2.3: sign-off command done at 2:52 and 2:55, DRC
       stand-ins done at 3:24 and 3:52; ``make handoff-check-bad`` beside
       them, done at 2:09
   * - 3:52 to 3:55
     - the DRC stand-in's bad input on 2.4

Each sign-off command took 44 to 52 minutes at five jobs beside the other.
The pairs waited on the DRC stand-ins, which ran after each configuration's
own checks: run beside the next pair, they would have saved about 45
minutes.

Checks beside the sign-off command
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - model against flat, four layouts, both modes, three corners and
       the heavier load
     - 13,718 of 13,718 checks passed on each layout, 742 not checked with
       their reason; worst 3.2 ps optimistic and 2.4 ps pessimistic
   * - abstract against layout
     - 7 of 7 rules on each layout
   * - bad inputs of both checks on each layout
     - the arcs moved 20 ps later and earlier, the SDC without driving
       cells, the moved pin and the M5 gap each failed for its reason
   * - equivalence of each final netlist with its RTL
     - EQUIVALENT on all four
   * - netlist digest of 2.4 against 2.3, and its bad input
     - PASS, 0b7d80cc...; the netlist with a line added failed as it should
   * - SLVT share
     - 1.7 %, 1.1 %, 8.4 % and 7.9 %
   * - clock tree slew, 3 corners x 2 modes
     - every pin within its limit on all four
   * - bank and record benches of 2.3 and 2.4, and their bad inputs
     - BENCH PASS in each run, each bad input failed as it should
   * - spare checks of 2.3 and 2.4, and their bad inputs
     - PASS, the bad inputs failed as they should
   * - pin comparisons (each 1.1 layout against 1.0, 2.4 against 2.0 and
       2.3, 2.3 against 2.1, and the views' pairs)
     - 764 pins, 0 of 5 rules broken in each of 9
   * - memory clock shares against the model
     - 18 pins, largest difference 0.0000, in 2.3 and 2.4
   * - DRC draws (main, seeds 2 and 3)
     - 126, 120, 129 and 123 windows drawn together, no judged marker
   * - DRC stand-in on the undrawn windows
     - PASS on 150, 144, 147 and 141 windows (runs/signoff/drc_standin_2_5.txt)
   * - DRC stand-in bad input (an M2 gap planted in 2.4)
     - failed as it should, naming M2.S.1

The excerpts of the four sign-off runs are in runs/signoff/. Their figures
equal those of the earlier releases' runs, since every layout is as
released.

CI
--

CI from a clean checkout of f064e9d, with an empty HOME and at the lowest
priority beside the release run, passed in 85 minutes (5,094 s). It now
also runs the hand-off checks' shell generator and bad inputs on small
inputs of their own (``make handoff-check-ci``, 11 s). A first CI run was
stopped with the first release run, and a process of it wrote into the
second run's folder, which then stopped at its first sign-off call. CI was
started once more from a fresh checkout and passed.
