Trial synthesis at 16 monitors
==============================

The first synthesis of the full RTL (commit 5a90290, with every unit at 16
monitors) gave the cell count on which the monitor count was chosen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros aside
     - 57,933
   * - Flip-flops
     - 12,263 (all ``DFFHQNx1``, each with a scan twin)
   * - Clock gates
     - 148
   * - Inverters
     - 7,339
   * - SLVT share
     - 3.1 %
   * - Area
     - 11,823 um2, of which 3,210 um2 are macros
   * - Worst setup slack, ideal clocks
     - -39.0 ps (bank ``update_address`` into the roller's fixed sum)

The ASAP7 flip-flops have only an inverted output, so about one inverter in
eight cells restores the polarity of a kept register. The count matches the
estimate of 12,800 flip-flops and 45,000 other cells for 16 monitors.

Monitor count
-------------

The specification asks for about 50,000 placed cells and ten memories, and
accepts 12 to 20 monitors. Sixteen monitors give eight banks and with the two
record memories the ten memories. The record memories also hold exactly 16
monitors' records. At 16 monitors the placed count is 62,645 (run 02). A
count of 14 would come nearer 50,000 (about 55,000 placed, scaled from the
tile count) but would leave nine memories and an eighth (32 of 256 words) of
each record memory unused. ``g_MONITORS`` therefore stays at 16, and the placed count stands
25 % above the planned 50,000. No logic was added or removed for size.

What was not run: placement of a 14-monitor or 12-monitor netlist.
