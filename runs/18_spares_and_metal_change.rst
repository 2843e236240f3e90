Spare cells and the metal-only change (release 2.2)
===================================================

Release 2.2 puts spare cells into the narrow speed grade's layout (release
2.1) and then makes the first late change on them in the metal and via
layers alone. The spare rule is in doc/specification.rst, section Spare
cells (release 2.2), and the change in section Metal-only change (release
2.2). Every figure below names the run that made it.

Spare cells
-----------

Attempts
~~~~~~~~

The first four attempts created the spares after the 2.1 global placement
(a hook between the timing-driven placement and the scan stitch) and ran the
rest of the flow again. The last two put them into the routed 2.1 database.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - s1
     - 39 clusters, 1,170 spares, created after global placement; the
       stitch keeps each spare between flip-flops of its clock
     - Route clean, but taps 5 to 7 now had a two-level tree under their
       capture gate, and the 2.1 rule that takes out the root buffer left an
       ICGx1 driving four BUFx12f: 150.9 ps of clock transition on 14 pins
       (limit 75 ps)
   * - s2
     - The root buffer is kept where it drives more than one leaf buffer
     - Global route after repair: 1 edge over the 20 % reserve at
       (65.6, 24.5) um, over the broadcast near a tile boundary; stopped
   * - s3
     - Broadcast clusters moved to the middle of every other tile
     - Route clean, setup +21.7 ps and hold +5.4 ps in the flow's report;
       the spare check (below) found a point 35.1 um from a full cluster at
       the east edge, since the capture row stopped at the record memories
   * - s4
     - Capture row run on to the east edge
     - First global route: 1 edge over the reserve at (76.4, 21.7) um;
       stopped
   * - i1
     - Spares inserted into the routed 2.1 database: 2.1 cells locked,
       clusters legalized into the fillers' sites, spare flip-flops moved to
       the nearest ungated leaf net of their clock and linked ahead of a
       flip-flop of that clock, only new and touched nets routed with every
       other 2.1 wire held
     - The router found no access point for three spare pins: 2.1 wires on
       M2 that had run over fillers shut them in (DRT-0073)
   * - i2
     - The 2.1 nets whose M1, V1 or M2 wires cross a new cell (1,163) are
       routed again with the new nets
     - 1,616 nets routed, 0 violations; record run below
   * - i3
     - Final DEF written from the final database for the own checks, and a
       stale netlist removed before any rebuild (review finding X2)
     - Same layout, final DEF of the record run

The re-run flow was dropped. Its routes crossed the reserve on one broadcast
edge in two of four runs, as the 2.1 attempts had at 0 to 4 edges (runs/16),
and it moved every 2.1 wire, so the 2.1 timing figures would not have
carried over. Inserting into the routed database keeps every 2.1 cell in
place (the configuration's ``[frozen]`` table keeps placement, pins and
outline against the 2.1 final DEF) and every 2.1 wire but those of the
touched nets.

Spares by kind and region
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make spares-check`` on the final layout of the record run:

.. list-table::
   :header-rows: 1

   * - Kind
     - Hub
     - Capture row
     - Rollers
     - Broadcast
     - Total
   * - SDFHx1
     - 60
     - 16
     - 24
     - 10
     - 110
   * - NAND2, NOR2, AND2, OR2, INVx1 (each)
     - 45
     - 16
     - 24
     - 10
     - 95
   * - INVx2, XOR2, XNOR2 (each)
     - 15
     - 8
     - 12
     - 5
     - 40
   * - BUFx2
     - 120
     - 32
     - 48
     - 20
     - 220
   * - BUFx4, AO22 (each)
     - 30
     - 16
     - 24
     - 10
     - 80
   * - AO21, OA21 (each)
     - 30
     - 8
     - 12
     - 5
     - 55
   * - All
     - 570
     - 200
     - 300
     - 125
     - 1,195
   * - Clusters
     - 15
     - 8
     - 12
     - 5
     - 40

Four of the 110 flip-flops are on ``clk_axi`` (two in each of clusters c11
and c14, among the AXI4-Lite registers), the rest on ``clk_core``. The
spares take 137.8 um2, with 95 tie cells of 4.2 um2, and are 1.71 % of the
70,038 logic cells. Placed cells, taps and macros fill 60.58 % of the core
with the spares and 59.97 % without them. The farthest point of the core
from a cluster that holds every kind is 28.2 um away, at (210.0, 32.1) um,
against the rule's 30 um.

Spare check
~~~~~~~~~~~

``make spares-check`` (spares/spare_check.py) reads the final DEF and
requires every kind of its type in every cluster, a reach of 30 um at most,
1 to 2 % of the logic cells, every spare gate tied and open, and every spare
flip-flop on an ungated leaf of a clock port, with a flip-flop of the same
clock before and after it in its chain. ``make spares-check-bad`` runs it
with one cluster's XOR2 left out and requires it to fail::

   spares: PASS, 1195 spares in 40 clusters, 1.71 % of the logic cells, reach 28.2 um, 4 flip-flops on clk_axi_i, 106 flip-flops on clk_core_i
   spares: FAIL, contents (c00 (hub, dense) has no xor2)

Cost against 2.1
~~~~~~~~~~~~~~~~

Sign-off figures of the record run (``make spares-signoff
SIGNOFF_FLAGS=--record``, commit 60977ad, whose layout inputs are those of
9c8b91b) against those of the 2.1 record run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2 spare-cell layout
   * - Setup (slow)
     - +24.7 ps
     - +27.3 ps
   * - Hold (fast)
     - +6.0 ps
     - +5.8 ps
   * - Tap input
     - +65.4 ps
     - +65.2 ps
   * - Over-limit output
     - +83.1 ps
     - +79.2 ps
   * - Clock tree slew, worst of 3 corners x 2 modes
     - 53.7 ps
     - 53.7 ps
   * - Power (workload, typical)
     - 108.0 mW
     - 108.2 mW
   * - IR drop VDD / VSS
     - 0.94 % / 1.04 %
     - 0.94 % / 1.04 %
   * - Cell area
     - 10,594.7 um2
     - 10,738.7 um2
   * - Wire length
     - 507,295 um
     - 512,075 um
   * - Scan chains
     - 768 to 769
     - 774 to 776

The worst setup path is still the tap broadcast into a filter compare, and
the worst hold path a roller's record register. The spare insertion added
25 hold buffers on the new scan links.

Metal-only change
-----------------

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - m1
     - Mapping on the s3 layout: rise flip-flop and gate a bit, BLOCK_ID
       bit 13 by NOR2 and AO21, bit 12 by tying the word-0 decode pin of an
       AND4 to a spare inverter's 1
     - 35 spares, 66 nets, 0 violations. The equivalence result of this run
       was of another netlist (finding X2)
   * - m2
     - The same on the i2 layout
     - 35 spares, 66 nets, 0 violations. The review found by simulation that
       the decode net picked for bit 13 also read timestamp bit 30, and that
       synthesis had merged word 0 into the terms of words 1, 2 and 4 of
       bit 12 (finding X1)
   * - m3
     - Decode nets proven over every pattern of their inputs; bit 12 holds
       the AND4's output at 1 under the select; the final netlist is written
       from the final database
     - Superseded before its proof by m4
   * - m4
     - The previous-edge register cleared by the core reset, as every
       register (finding X10)
     - 51 spares, 95 nets touched, 0 violations, own equivalence
       EQUIVALENT; record run below

Spares used and left
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Purpose
     - Distance from the logic
   * - SDFHx1
     - 16 (clusters c00, c01, c02, c04, c05)
     - previous-edge bit
     - 7.7 to 29.7 um
   * - OR2
     - 15
     - rise (bits on the inverted copy), reset of the previous-edge bit,
       BLOCK_ID bit 12
     - 1.4 to 23.9 um
   * - AND2
     - 18
     - rise (bits on the true copy), reset of the previous-edge bit
     - 0.3 to 28.9 um
   * - NOR2
     - 1
     - BLOCK_ID word-0 select
     - 6.0 um
   * - AO21
     - 1
     - BLOCK_ID bit 13
     - 6.1 um

Distances are Manhattan, from the spare to the first pin of the logic that
it joins (reports/metal_spares.txt). No spare buffer was needed. The
nearest-first choice took the last bits' flip-flops up to 29.7 um away and
two AND2 from the broadcast cluster c35, since the hub clusters had run out
of AND2 nearby. Left free: 94 SDFHx1 (4 of them on ``clk_axi``, 50 outside
the hub), 80 OR2, 77 AND2, 94 NOR2, 54 AO21 and every NAND2, inverter,
buffer, OA21, XOR2, XNOR2 and AO22.

Timing through the used spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-spare-timing`` times every path through each used spare's
output on the final layout, one corner a session. The worst are:

.. list-table::
   :header-rows: 1

   * - Check
     - Spare
     - Path
     - Slack
   * - setup, slow
     - spare_c08_ao21_0 (BLOCK_ID bit 13)
     - ``u_axi.request_addr_o[3]`` to ``u_regs.response_rdata_o[13]``
     - +116.1 ps
   * - setup, slow
     - spare_c08_or2_0 (BLOCK_ID bit 12)
     - ``u_axi.request_addr_o[3]`` to ``u_regs.response_rdata_o[12]``
     - +138.3 ps
   * - hold, fast
     - spare_c02_sdff_2 (previous-edge bit 2)
     - its scan output to the next flip-flop of its chain,
       ``u_records.write_addr_q[1]``
     - +11.8 ps
   * - hold, fast
     - rise gates
     - previous-edge bit to ``u_regs.over_limit_status_q``
     - +33.5 ps or more

The tightest paths through the change are thus the 2.1 scan links that the
spare flip-flops joined, and no spare buffer was needed for hold.

Nets rerouted
~~~~~~~~~~~~~

``make metal-rerouted`` compares every net of the two final layouts::

   rerouted: 71880 nets before, 71915 after, 95 changed or new, 0 removed, 95 touched
   rerouted: PASS, the 95 nets that changed are nets that the change touched (0 touched nets kept their wiring)

``make metal-rerouted-bad`` leaves one touched net off the list and fails
as it should (``rerouted: FAIL, 1 nets changed that the change did not
touch``). The sign-off command's own figure agrees: ``nets_rerouted`` 95,
with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` all 0.

Base layers
~~~~~~~~~~~

``make base-layers`` on the two final GDS files::

   base-layers: PASS, 34 base layers equal; 12 metal and via layers differ: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing

The change therefore needs 12 new masks, M2 to M7 and V1 to V6.
``make base-layers-bad`` moves ``spare_c00_and2_0`` by one site in a copy of
the spare-cell GDS and requires the check to fail on a base layer.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``make metal-signoff SIGNOFF_FLAGS=--record`` at 93221cc (the change's code
as at 9c8b91b)::

   SIGNOFF PASS bwm-fast-narrow-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table held base layers, pins and outline against the
spare-cell layout, ``equiv`` and ``rtl`` passed against the synthesis of the
changed RTL (59,326 cells) and the changed RTL, and the gate-level runs
passed. The project's own equivalence of the final netlist with the RTL
gave EQUIVALENT with the job of the earlier releases; it needed no setting
for the unused spare flip-flops, which it drops with the rest of the
logic that reaches no compared output in functional mode. The own checks
passed: 16 chains of 774 to 776 flip-flops with the shift through each,
SLVT 7.7 %, clock tree slew 53.7 ps at worst, the floorplan check, the
spare check with 51 spares used, the status register's bench and its bad
input, and both pin comparisons (764 pins, every shape unchanged).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2 spare-cell layout
     - 2.2 metal-only change
   * - Setup (slow)
     - +24.7 ps
     - +27.3 ps
     - +26.9 ps
   * - Hold (fast)
     - +6.0 ps
     - +5.8 ps
     - +5.8 ps
   * - Tap input
     - +65.4 ps
     - +65.2 ps
     - +62.5 ps
   * - Over-limit output
     - +83.1 ps
     - +79.2 ps
     - +67.2 ps
   * - Power (workload, typical)
     - 108.0 mW
     - 108.2 mW
     - 108.2 mW
   * - IR drop VDD / VSS
     - 0.94 % / 1.04 %
     - 0.94 % / 1.04 %
     - 0.94 % / 1.04 %
   * - Wire length
     - 507,295 um
     - 512,075 um
     - 512,946 um

The over-limit outputs lost 12.0 ps, because the previous-edge flip-flops
and rise gates of bits 11 to 15 hang on the copies that also drive the
``over_limit_o`` port buffers. They keep +67.2 ps against the 65 % budget.

DRC
~~~

Both layouts passed the sign-off DRC draw and the two further draws
(seeds 2 and 3). The DRC stand-in on the windows that no draw took passed
on the spare-cell layout (``drc standin: PASS, no judged marker in 141
undrawn windows``); on the change's layout it runs in the release run
(runs/19).

Not run or open
~~~~~~~~~~~~~~~

* Spares are taken nearest first, bit by bit, with no reach limit and no
  hold step of their own (design review X11). Nothing keeps a free spare's
  pins reachable by a later change (X12).
* The prev-edge flip-flops' feed shares the over-limit port nets of bits 11
  to 15 (above).
* The spare check's tracers go through inverters without counting them. The
  tree has no inverter today.
* The module bench of the status register runs in the simulator and as an
  extra bench of the sign-off command, which counts it for coverage and
  mutants but not at a release.
