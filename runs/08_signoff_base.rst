Full sign-off of the base revision
==================================

``make signoff`` rebuilt every stage from an empty build folder at commit
313d9f8 and ran the project's own checks and the sign-off command on the
final layout. The first such run, at commit e8d6cfe, failed the grid and
drop checks:

::

   FAIL  grid   fail pins: 36 supply pins are on no net of their kind: clkbuf_memory_0/VDD, ...
   ERROR ir     the current of clkbuf_memory_0, ... cannot be counted, since their supply pins are on no supply net
   ERROR record runs/signoff.csv has no row for bwm-base

The buffers that hang the memory clock pins on the register tree are created
after the grid's global connection. Every stage now connects the supplies
before it writes its database (commit 2f26b14, run 07). The second run
recorded its figures into ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS bwm-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - e8d6cfe
     - 313d9f8
   * - Verdict
     - FAIL (grid, ir, record)
     - PASS
   * - Setup, slow corner
     - +8.9 ps
     - +10.6 ps
   * - Hold, fast corner
     - +4.3 ps
     - +4.3 ps
   * - Static IR drop, worst rail
     - not computed
     - 0.98 % (6.9 mV)
   * - Power on the workload
     - 98.6 mW
     - 98.5 mW, of which 74.6 mW macros
   * - Placed cells
     - 68,647
     - 68,796
   * - Utilization (cells, taps, macros)
     - 55.6 %
     - 55.6 %
   * - Clock skew, latency
     - 16.5 ps, 263.7 ps
     - 18.2 ps, 263.6 ps

The own checks passed on the final layout: 16 chains of 754 to 777
flip-flops shift correctly, no control output is unknown after reset in the
four-state run, SLVT is 3.7 % of 68,796 cells, and the floorplan check
passed. The whole run took 24 minutes 44 seconds.

Excerpts of the run are in ``runs/signoff/``: the verdict lines, the worst
setup path (a tap valid pin into its capture clock gate) and the worst hold
path, the power figures and the drop report of each rail. Timing of the
register files rests on their typical-only view with a 10 % derate, so
those paths are estimates. The drop uses the sign-off command's default
feed, every M9 strap of the block's supply pins.

Not judged by this run: antenna (the kit has no antenna rules), and DRC on
the 220 windows of 276 that the deck did not sample.
