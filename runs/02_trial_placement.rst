Trial placement and the scan chain order
========================================

The floorplan of the specification was placed with the scan flip-flops
swapped in and the chains stitched by location (commit b386a85). With the
functional constraints the worst setup slack at the slow corner read
-800.7 ps.

::

   Startpoint: u_reset_sys.stage_2 (clk_sys)
   Endpoint:   scan_out_o[1] (output port clocked by clk_core)
   slack (VIOLATED)  -800.7

Chain 1 ended on the system clock's reset synchronizer, so its scan output
was timed from ``clk_sys`` against ``clk_core``, and a lockup latch drove the
scan input of a ``clk_sys`` flip-flop. The functional paths themselves had
+53.9 ps.

Fix
---

The chains were stitched again with the ``clk_axi`` and ``clk_sys``
flip-flops at their heads, each group followed by a lockup latch, so every
chain ends on a ``clk_core`` flip-flop. Each scan input is timed on its head's
clock, and the lockup latches into ``clk_core`` carry a maximum delay of one
core period (commit 1baeaa0). The placement check then found the two lockup
latches' supply pins on no net, because they are added after the grid's
global connection. The stitching script connects them now (commit aed6036).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (b386a85)
     - Run 03 (aed6036)
   * - Worst setup, slow corner, func
     - -800.7 ps
     - +57.2 ps
   * - Total negative slack
     - -819.3 ps
     - 0
   * - Worst hold, ideal clocks
     - -14.6 ps
     - -14.8 ps
   * - Global route overflow
     - 0
     - 0
   * - Worst setup on global routes
     - 
     - +44.3 ps
   * - Placed cells
     - 62,645
     - 62,645
   * - Utilization (cells, taps, macros)
     - 52.9 %
     - 52.9 %

The worst path of run 03 is the tap broadcast: a capture flip-flop of tap 0
through two repeaters across the block (about 180 ps) into a 28-bit range
compare that synthesis built as a ripple of 13 ``OA332`` gates (about
500 ps) in tile 5. The hold misses are the register file inputs, which need
about 50 ps of hold and are repaired after the clock tree.

Run 03 is the one that CI repeats: ``make ci`` in a clean checkout of
aed6036 passed the model's tests, lock, design, bench, coverage (100 % of
lines and branches) and mutants (29 of 30 and 20 of 20), the placement
check, the equivalence of the placed netlist with the RTL, the early
constraint check and the floorplan check, in 7 minutes 41 seconds with
synthesis already built.

.. image:: trial_place.png
   :width: 600
