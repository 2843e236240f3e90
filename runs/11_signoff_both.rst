Full sign-off of both revisions
===============================

After the placement stage took over the routing stage's track reserve
(commit bbd32df, run 10), the base layout was no longer the one that run 08
had signed off. Both revisions were therefore rebuilt from empty build
folders and signed off in full, side by side, the narrow revision at commit
bbd32df and the base at commit 25ef82e, whose flow is the same. The layout
stages ran with 6 threads each. Both runs recorded their figures into
``runs/signoff.csv``.

::

   SIGNOFF PASS bwm-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bwm-narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pin comparison PASS: 764 pins, 0 of 5 rules broken

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 08 (313d9f8)
     - Base (25ef82e)
     - Narrow (bbd32df)
   * - Core
     - 224.100 x 112.050 um
     - 224.100 x 112.050 um
     - 207.792 x 112.050 um
   * - Setup, slow corner
     - +10.6 ps
     - +28.2 ps
     - +45.7 ps
   * - Hold, fast corner
     - +4.3 ps
     - +5.7 ps
     - +3.4 ps
   * - Static IR drop, worst rail
     - 0.98 %
     - 0.98 % (6.9 mV)
     - 0.97 % (6.8 mV)
   * - Power on the workload
     - 98.5 mW
     - 98.0 mW
     - 99.3 mW
   * - Placed cells
     - 68,796
     - 68,629
     - 67,877
   * - Utilization (cells, taps, macros)
     - 55.6 %
     - 55.4 %
     - 59.7 %
   * - Clock skew, latency
     - 18.2 ps, 263.6 ps
     - 13.6 ps, 260.2 ps
     - 17.1 ps, 246.9 ps
   * - Clock pin slew, typical
     - 24.1 ps
     - 31.0 ps
     - 24.1 ps
   * - Port registers from the mean
     - 8.4 ps
     - 6.1 ps
     - 8.5 ps
   * - SLVT share
     - 3.7 %
     - 1.7 %
     - 1.1 %
   * - Scan chains
     - 754 to 777
     - 758 to 775
     - 754 to 779

The own checks passed on both final layouts: every chain shifts, no control
output is unknown after reset in the four-state run, the SLVT share is far
below 25 %, and the floorplan check passed on each outline. The pin
comparison of the two final layouts found all 729 north, south and west pins
in place and the 33 east pins moved by -16.308 um in their order
(``runs/signoff/pin_compare.txt``).

Excerpts of both runs are in ``runs/signoff/``: the verdict lines, the worst
setup and hold paths, the power and the drop of each rail. Figures on the
register file paths rest on their typical-only view and are estimates.
Antenna is not judged (the kit has no rules), and DRC samples part of the
die's windows, as the sign-off command does for ASAP7.
