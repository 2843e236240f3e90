Release 2.2 run
===============

Release 2.2 is commit aa08f25 (tag v2.2). One ``make signoff`` ran from a
clean checkout of it, with an empty build folder and the thread counts that
the Makefile pins. It rebuilt the six earlier layouts and compared each
final DEF with runs/release_layouts.sha256, then built and signed off the
spare-cell layout and the metal-only change with the release bars and the
record check. It exited 0 after 1 h 45 min (6,279 s), within the four-hour
budget::

   SIGNOFF PASS bwm-fast-narrow-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast-narrow-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed (17 of 17 items) in both, against the figures of
the record runs (runs/18_spares_and_metal_change.rst), and both final DEFs
are byte-identical to those of the record runs.

Earlier layouts
---------------

The rebuild took 26 minutes, and every final DEF came out as released::

   release-compare: PASS, build/bwm-base/final.def is the layout of release 1.0-base
   release-compare: PASS, build/bwm-narrow/final.def is the layout of release 1.0-narrow
   release-compare: PASS, build/bwm-base-eco/final.def is the layout of release 1.1-base
   release-compare: PASS, build/bwm-narrow-eco/final.def is the layout of release 1.1-narrow
   release-compare: PASS, build/bwm-fast/final.def is the layout of release 2.0
   release-compare: PASS, build/bwm-fast-narrow/final.def is the layout of release 2.1

The run did not sign them off again. ``make signoff-earlier`` does that, as
the make signoff of release 2.1 did (runs/17_release_2_1.rst).

Checks beside the sign-off command
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Spare-cell layout
     - Metal-only change
   * - equivalence of the final netlist with its RTL
     - EQUIVALENT (2.0 RTL)
     - EQUIVALENT (changed RTL)
   * - chains and scan shift
     - 16 chains, 774 to 776, spread 0.26 %
     - the same
   * - SLVT share
     - 7.7 %
     - 7.7 %
   * - clock tree slew, 3 corners x 2 modes
     - 53.7 ps at worst (limit 75)
     - 53.7 ps at worst
   * - floorplan check (narrow outline)
     - PASS
     - PASS
   * - spare check
     - PASS, reach 28.2 um, 1.71 %
     - PASS, 51 spares used
   * - spare check, bad input (one XOR2 left out)
     - failed as it should
     -
   * - status register's bench and its bad input (clear wins)
     -
     - BENCH PASS (seeds 1 and 2); the bad copy failed as it should
   * - nets rerouted against nets touched
     -
     - PASS, 95 of 95; the list short of one failed as it should
   * - base layers against the spare-cell layout
     -
     - PASS, 34 base layers equal; M2 to M7 and V1 to V6 differ
   * - base layers, bad input (one cell moved by a site)
     -
     - ``spare_c00_and2_0`` moved: FAIL on 14 base layers, as it should
   * - pins, every shape
     - PASS against 2.1 (764 pins)
     - PASS against the spare-cell layout (764 pins)
   * - DRC draws on seeds 2 and 3
     - PASS
     - PASS
   * - DRC stand-in on the undrawn windows
     - PASS, 141 undrawn windows
     - PASS, 141 undrawn windows
   * - DRC stand-in, bad input (M2 gap planted)
     -
     - failed as it should, naming M2.S.1

Continuous integration
----------------------

The run's excerpts are in runs/signoff/ (bwm-fast-narrow-spares_*.txt,
bwm-fast-narrow-metal_*.txt and drc_standin_2_2.txt).

CI from a clean checkout of aa08f25, with an empty HOME and at the lowest
priority beside the release run, passed in 44 minutes (2,666 s). It now
also runs the lock and design checks of both 2.2 configurations, the
patched bench on the changed RTL, the status register's bench with its bad
input, and the base-layer comparison's self-test.
