Narrow revision
===============

The narrow revision places the frozen netlist again in the narrow outline
(core 207.792 x 112.050 um). Its synthesized netlist is identical to the
base's. The first ``make gds handoff VARIANT=narrow``, at commit 2a8aa2d,
stopped at the gate of the routing stage with 2 gcell edges over capacity
and -0.2 ps of setup on the global routes. The base had no overflow and
+3.1 ps there.

Congestion at the gate
----------------------

Both edges lie side by side in tile 3, at x = 86.1 to 87.2 um and y = 30.2
to 30.8 um, about 2 um west of the channel to tile 4. They are horizontal
and on M2, each one track over the 80% of the tracks that the router may
fill, with free tracks left. An M6 supply strap runs through the same gcell
row at y = 30.24 um.

The cells there are the filters of monitor 0 in tile 3, their match
registers on one clock leaf, and the AND-OR cells that evaluate them. Of
the 19 nets through the two edges, 9 run east and west along y = 28 to 32 um
from tile 2 to tile 6 with 9 to 21 pins each. They carry the tap broadcast
as synthesis left it: one decoded line per QoS class of taps 3 and 4 (an AND
of the four captured QoS bits), shared by the filters of every monitor,
their rebuffered copies, and the captured valid and direction terms. The
configuration write bus crosses the same spot.

The spot is not new. The base's tightest gcell lies at (86.6, 31.9) um, at
99% of what the router may fill. Counted from the route guides, the narrow
core carries about 4% more horizontal wire per gcell between y = 16 and
60 um, and 7% more between y = 28 and 33 um (11.1 against 10.4), because
the same tile logic stands in columns 21.9 um wide instead of 23.9 um. The macros lie in the northern
half and the record memories at the east edge, well away from the spot, so
no macro or halo was moved.

The placement stage spread its cells for routability against the full track
capacity, because only the routing stage held back 20% of every layer. Its
own estimate ended at 1.03 of capacity in the worst 1% of the die and 0.97
horizontally in the worst 5%. Against what the router may fill, that is
1.2 to 1.3, and the placer had no reason to spread the band further.

Fix
---

Placement now holds back the same 20% of every layer as the routing stage
(commit bbd32df). Nothing else changed. The narrow revision then routed
globally with no overflow, and its tightest area, at (85.5, 26.2) um, is at
103% of what detailed routing can fill. The base was run again with the
same change (run 10).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - First run (2a8aa2d)
     - Kept run (bbd32df)
   * - Placed utilization
     - 57.0 %
     - 57.0 %
   * - Setup after placement, ideal clocks
     - +59.2 ps
     - +42.7 ps
   * - Setup after the clock tree
     - +10.1 ps
     - +4.8 ps
   * - Hold after the clock tree, fast
     - +5.2 ps
     - +5.0 ps
   * - Global route overflow
     - 2 gcell edges
     - 0
   * - Setup on global routes
     - -0.2 ps
     - +6.9 ps
   * - Hold on global routes, fast
     - +1.2 ps
     - -3.0 ps
   * - Cells on global routes
     - 67,541
     - 66,871

Stages of the kept run
----------------------

The repair on the global routes mended the hold misses at the fast corner
and took setup to +40 ps. The detailed route ended with no violation, and
the routed repair stage found nothing to mend in either mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Repaired on routes
     - Routed, extracted
   * - Setup, slow
     - +42.7 ps
     - +4.8 ps
     - +6.9 ps
     - +40.1 ps
     - +42.2 ps
   * - Total negative slack, setup
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold, slow
     -
     - +17.0 ps
     - +7.1 ps
     - +20.4 ps
     - +19.3 ps
   * - Hold, fast
     -
     - +5.0 ps
     - -3.0 ps (-5.1 ps total)
     - +5.3 ps
     - +3.9 ps
   * - Overflow or router violations
     - 0 (trial route)
     -
     - 0
     - 0
     - 0
   * - Cells
     - 62,521
     - 66,871
     - 66,871
     - 67,877
     - 67,877
   * - Cell area
     - 9,911.7 um2
     - 10,429.1 um2
     - 10,429.1 um2
     - 10,541.7 um2
     - 10,541.7 um2
   * - Utilization
     - 57.0 %
     - 59.3 %
     - 59.3 %
     - 59.7 %
     - 59.7 %
   * - Core clock latency, slow
     -
     - 247.0 to 264.3 ps
     - 254.4 to 275.3 ps
     - 254.4 to 275.3 ps
     - 240.1 to 256.1 ps
   * - Clock pin slew, typical
     -
     - 26.6 ps
     -
     -
     - 24.6 ps

The SLVT share of the final cells is 1.1 %, the floorplan check passes on
the narrow outline, the 16 scan chains shift through the final netlist, and
the placed netlist is equivalent to the RTL. The static drop estimate of
the grid is 0.88 % on VDD and 0.84 % on VSS.

Quick sign-off
--------------

::

   signoff run signoff/bwm.toml -D variant=narrow --only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing -j 8 --out build/signoff/narrow_1

All ten checks passed in 18 minutes.

::

   pass slack/setup/func/SS | 0.04567 ns (at least 0), tap_valid_i[2] to u_capture.gen_tap[2].u_gate.u_cell/ENA
   pass slack/hold/func/FF | 0.003428 ns (at least 0), scan_in_i[0] to u_timestamp.gray_capture_q[1]$_SDFF_PP0_/SI
   pass slack/hold/shift/FF | 0.004253 ns (at least 0), u_capture.gen_tap[7].address[5]$_SDFF_PP0_/QN to ...
   pass clocks/port_skew/func/SS/clk_core | 0.0084914 ns (at most 0.04717), ... 0 of 476 port registers over
   pass clocks/slew/func/TT | 24.098 ps (at most 60), ... 0 of 12265 pins over
   pass electrical/slew/func/SS | 0 pins over; worst gen_tile[5].u_tile.gen_monitor[0].base[20]$_SDFF_PP0_/SE 0.3052 ns (at most 0.32)
   pass routing/rules | 0 violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, func, slow
     - +45.7 ps
   * - Hold, func, fast
     - +3.4 ps
   * - Hold, shift, fast
     - +4.3 ps
   * - Clock skew, latency
     - 17.1 ps, 246.9 ps
   * - Port registers from the mean, slow
     - 8.5 ps
   * - Clock pin slew, typical
     - 24.1 ps
   * - Placed cells, utilization
     - 67,877, 59.7 %

The worst setup path is tap 2's valid input into its clock gate, a port
budget. The slew closest to its limit is again a scan enable pin at the end
of the ``scan_en_i`` tree, which is held constant in both modes.

Pin comparison
--------------

``make pin-compare`` compares every pin of build/bwm-base/final.def and
build/bwm-narrow/final.def and writes build/handoff_compare/pins.csv and
summary.txt. It passed:

::

   east edge moved by -16.308 um
   pass  added or lost                    0 in one revision only
   pass  north, south and west in place   0 of 729 pins broken
   pass  east moved with the edge         0 of 33 pins broken
   pass  east order                       33 east pins, same order
   pass  supply pins                      0 of 2 pins broken

``make pin-compare-bad`` moves ``irq_o`` by one M5 track in a copy of the
narrow DEF, and the comparison fails on it as it should
(``irq_o: moved (north 190.812,114.168 -> north 190.860,114.168)``).

.. image:: narrow_final.png
   :width: 700

Unchecked
---------

The DRC and LVS decks, the drop, power, equivalence and netlist checks of
sign-off were not run on the narrow layout. They are left to its full
sign-off. The supply pins are compared by their layers only, since the
grid's straps follow the core.
