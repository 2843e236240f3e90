Routing and the routed repair
=============================

The clock tree of run 04 was routed with the stages of flow/route.tcl and
flow/eco.tcl, after the scan chains had been stitched again so that every
synchronizer's first stage feeds its own second stage (commit 382e292). The
whole back end, from the placed database to the hand-off views, takes about
2.5 minutes on 8 threads.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7, with 20% of every layer's
tracks held back for the detailed router. The first try held back 25%, the
platform's own figure, and ended with 4 gcell edges over their adjusted
capacity on M4, all with free tracks. At 20% the global route ends with no
overflow. The first routes overflowed by 1,896 tracks on 1,621 gcell edges,
the router's rounds brought that to none, and the tightest gcell, at
(86.6, 31.9) um in tile 3, is at 101% of what detailed routing can fill.

::

   groute overflow    0 gcell edges
   setup wns          4.68 ps (slow)
   hold wns           -1.28 ps (fast)
   hold tns           -16.5 ps

Timing is judged on the global routes before any detailed routing. The
routes cost the clock tree's +5.4 ps of setup little (+4.7 ps), and hold at
the fast corner fell to -1.3 ps, so setup and hold are repaired there, with margins of 10 and 5 ps, and the touched nets are routed
again.

Detailed route and repair
-------------------------

The rows are filled with decap and filler cells of all three flavours, since
the taps are RVT and the filler step found no L filler for them, and the
router then ends with no violation after five iterations. The repair stage
finds nothing to mend on the extracted wires in either mode, so the final
layout is the routed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Repaired on routes
     - Routed, extracted
   * - Setup, slow
     - +5.4 ps
     - +4.7 ps
     - +12.2 ps
     - +8.0 ps
   * - Hold, slow
     - +18.0 ps
     - +14.0 ps
     - +20.1 ps
     - +16.9 ps
   * - Hold, fast
     - +5.9 ps
     - -1.3 ps
     - +5.2 ps
     - +4.7 ps
   * - Total negative slack
     - 0
     - -16.5 ps (hold)
     - 0
     - 0
   * - Overflow or router violations
     -
     - 0
     - 0
     - 0
   * - Cells
     - 67,532
     - 67,532
     - 68,647
     - 68,647
   * - Cell area
     - 10,478.7 um2
     - 10,478.7 um2
     - 10,583.0 um2
     - 10,583.0 um2
   * - Utilization
     - 55.2 %
     - 55.2 %
     - 55.6 %
     - 55.6 %

On the extracted wires the core clock reaches its registers between 255.1
and 270.6 ps at the slow corner, the capture row within 5.4 ps of the mean
at both corners, and the slowest clock pin edge at the typical corner is
24.4 ps. The worst setup paths run from the bank's update address register
into the roller's sliding byte sum, and from the capture row across the tap
broadcast into tile 5.

The GDS holds every cell's layout from the kit's L, SL and R libraries. The
two memories have no layout in the kit and stay empty cells, and the top
cell carries 838 pin shapes and 766 labels.

.. image:: final.png
   :width: 700

Unchecked
---------

The kit has no antenna rules, so check_antennas has nothing to judge and no
diode cell exists to repair with. The kit's DRC deck was run by hand on six
windows of 10 um cut from the GDS (tile logic, a bank memory's pin edge, a
record memory, the south and north pin rows and the west clock pins). Inside
a margin of 0.6 um they showed only rules that stock blocks break too, and
latch-up markers that come from cutting a window without its taps. The
sign-off deck checks on the later layout of run 07 passed.
