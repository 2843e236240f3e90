Release 2.3 run
===============

Release 2.3 is commit 47a4629 (tag v2.3). One ``make signoff`` ran from a
clean checkout of it, with an empty build folder and the thread counts that
the Makefile pins. It rebuilt the eight earlier layouts and compared each
final DEF with runs/release_layouts.sha256, then built and signed off the
low-power revision with the release bars and the record check. It exited 0
after 1 h 40 min (5,996 s), within the four-hour budget::

   SIGNOFF PASS bwm-fast-narrow-lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (17 of 17 items) against the figures of the record
run at e9d0588 (runs/20_memory_clock_gating.rst), and the final DEF is
byte-identical to that run's.

Earlier layouts
---------------

The rebuild took 14 minutes, and every final DEF came out as released::

   release-compare: PASS, build/bwm-base/final.def is the layout of release 1.0-base
   release-compare: PASS, build/bwm-narrow/final.def is the layout of release 1.0-narrow
   release-compare: PASS, build/bwm-base-eco/final.def is the layout of release 1.1-base
   release-compare: PASS, build/bwm-narrow-eco/final.def is the layout of release 1.1-narrow
   release-compare: PASS, build/bwm-fast/final.def is the layout of release 2.0
   release-compare: PASS, build/bwm-fast-narrow/final.def is the layout of release 2.1
   release-compare: PASS, build/bwm-fast-narrow-spares/final.def is the layout of release 2.2-spares
   release-compare: PASS, build/bwm-fast-narrow-metal/final.def is the layout of release 2.2-metal

The run did not sign them off again. ``make signoff-earlier`` does that.

Checks beside the sign-off command
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - equivalence of the final netlist with its RTL
     - EQUIVALENT
   * - chains and scan shift
     - 16 chains of 779 to 781 flip-flops, spread 0.26 %, shift through
       each
   * - four-state run after reset
     - no unknown control output in 819 core cycles
   * - SLVT share
     - 7.9 % of 70,236 cells
   * - clock tree slew, 3 corners x 2 modes
     - 61.5 ps at worst (limit 75 ps)
   * - floorplan check (narrow outline)
     - PASS
   * - spare check, and its bad input (one XOR gate left out)
     - PASS, 1,195 spares in 40 clusters, 1.70 %, reach 28.4 um; the bad
       input failed as it should
   * - memory timing against 2.1 (slow corner)
     - memory clocks -77.7 to -51.5 ps from the mean (2.1: -71.8 to +1.7),
       bank loop +58.5 ps (2.1: +53.8), gate enables +48.6 ps, 16 hold
       buffers on chains to memory inputs (2.1: 125)
   * - bank bench, four runs
     - BENCH PASS in each
   * - bank bench bad inputs (Y1, read enable at 1, valid on every drain,
       merge over a skipped drain, skipped empty first update, forward word
       kept through a reset)
     - each failed as it should
   * - record memory clock bench, two runs, and its bad input
     - BENCH PASS in each; the bad input failed as it should
   * - pins against 2.1 with ``--same``
     - 764 pins, 0 of 5 rules broken, every shape unchanged
   * - memory clock shares against the model
     - 18 pins, largest difference 0.0000
   * - power on the traffic window, 2.2 and 2.3
     - 113.0 mW and 62.9 mW
   * - DRC draws (main, seeds 2 and 3)
     - 123 of 264 windows drawn together, no judged marker
   * - DRC stand-in on the undrawn windows
     - PASS, no judged marker in 141 undrawn windows
   * - DRC stand-in bad input (an M2 gap planted)
     - failed as it should, naming M2.S.1

CI from a clean checkout of 47a4629, with an empty HOME and at the lowest
priority beside the release run, passed in 48 minutes (2,899 s). It now also
runs the revision's lock, design and 2.2 bench, the bank and record benches
with their bad inputs, and the revision's flow through placement with the
placement checks, the equivalence of the placed netlist and the early check.
