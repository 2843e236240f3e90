Narrow speed grade at 833.3 ps: attempts
========================================

Release 2.1 lays out the 2.0 netlist (58,691 cells, the 2.0 synthesis of
the 2.0 sources, unchanged) in the narrow outline of release 1.1, a core of
207.792 x 112.050 um (415 rows of 3,848 sites), with every pin where the 1.1
narrow layout has it (doc/specification.rst, section Narrow speed grade
(release 2.1)). The scan netlist and macros fill 55.26 % of that core. The
build runs in a copy of the speed grade's tree (``make fast-narrow-source``)
and lands in ``build/bwm-fast-narrow``. Each attempt ran in a copy of its
own with the changes that its row names, and landed in
``build/bwm-<run>-fast-narrow``. Runs x4, x5 and z2 to z4 ran with 7 router
threads and x6, x7 and x9 with 6; every other run used the pinned 8 (z2 and
the 8-thread build of the same flow gave the same figures). Figures are the
flow's stage reports (setup at the slow corner, hold at the fast corner)
and ``make capture-timing`` on the routed layout, whose offsets count from
the mean clock arrival of the 12,135 core registers.

Starting point
--------------

Run n0 is the 2.0 flow unchanged in the narrow outline: the 2.0 floorplan
rules, memory and tap valid clocking, placement density 0.58 and the 2.0
routing reserve of 15 % (10 % on M4). It routed with no overflow and no
violation, at +8.3 ps of setup and +5.6 ps of hold on the final layout.
The three costs that the 2.0 sign-off showed are all there:

- The eight capture clock gates take their clock 97 to 121 ps before the
  register mean at the slow corner. A tap's 53 capture flip-flops stand
  over up to 100 um of the capture band, and the tree builder put four
  levels of buffers below each gate. The tap valid inputs into the gates'
  enables have +33.3 ps.
- 1,344 of the 5,195 hold buffers end on the capture stage, about three for
  each capture flip-flop, and with them the tap inputs into the registers
  have only +9.2 ps of setup.
- The global route needs the smaller reserve (below).

Capture clock gates and hold buffers
------------------------------------

A tap's input delay counts from the register mean, with a minimum of 0, so
a capture flip-flop that clocks at or after the mean at the fast corner
needs hold buffers on its port path. The hold check of a capture
flip-flop without buffers needs it to clock about 30 ps before the mean at
the fast corner (``make hold-cause`` on ``hold10047`` of run x1: 25.6 ps of
hold slack with three buffers of 35 ps in all). Sign-off holds the
registers on port paths within 5 % of the period (41.7 ps) of the mean at
every corner, and offsets at the slow corner are about 1.6 times those at
the fast one, so these flip-flops can clock at most about 26 ps early at
the fast corner. Some hold buffers therefore stay whatever the clocking.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 9 12 12 7 7

   * - Run
     - Change
     - Setup, ps
     - Hold, ps
     - Gates from mean (slow), ps
     - Capture registers (slow), ps
     - Enable slack, ps
     - Capture hold buffers
   * - n0
     - 2.0 flow in the narrow outline
     - +8.3
     - +5.6
     - -121 to -97
     - -15 to -4
     - +33.3
     - 1,344
   * - x1
     - each gate split into gates of at most 12 flip-flops at their centre;
       gates and valid flip-flops hung a tree level up
     - +22.2
     - +6.4
     - -98 to -72
     - -36 to -7
     - +35.6
     - 732
   * - x3
     - x1, with one fence per tap in the capture band, the tree buffers
       below each gate removed (an ICGx2 drives its flip-flops) and the
       configuration registers padded (next section)
     - +20.5
     - +6.2
     - -87 to -76
     - -50 to -34
     - +46.3
     - 481
   * - x4
     - x3, hung two levels up
     - +14.5
     - +4.4
     - -113 to -88
     - -73 to -42
     - +24.9
     - 231
   * - x5
     - x3, gates of at most 8 flip-flops
     - -4.2
     - +2.7
     - -105 to -83
     - -68 to -41
     - +18.4
     - 755
   * - x6
     - x3, each pin hung on the level nearest 28 ps before the mean
     - +32.2
     - +6.3
     - -63 to -54
     - -28 to -16
     - +62.6
     - 821
   * - x7
     - x6, never past 36 ps before the mean
     - +19.0
     - +5.8
     - -62 to -55
     - -28 to -16
     - +61.9
     - 825
   * - x10
     - one gate per tap at the centre of its fenced flip-flops, the tree
       below it kept; levels as in x7
     - +19.7
     - +5.8
     - -95 to -85
     - -26 to -5
     - +44.1
     - 1,020
   * - x12
     - x10, with a level up through a buffer of its own as a further choice
     - +23.0
     - +5.8
     - -95 to -85
     - -26 to -5
     - +46.6
     - 884
   * - r2
     - x12 after the two fixes of the first sign-off run (below)
     - +1.5
     - +6.0
     - -101 to -58
     - -27 to +13
     - +49.4
     - 1,718
   * - z3
     - one gate per tap at the centre of its fenced flip-flops, its root
       buffer taken out where it drives leaf buffers; no rehang
     - +18.4
     - +6.3
     - -73 to -67
     - -5 to +6
     - +66.2
     - 1,158

Runs x3, x4 and x6 put capture registers or valid flip-flops more than
41.7 ps before the mean at the slow corner, where sign-off would fail the
port registers. The bound of x7 came from that. Every run up to r2 also
left memory clock buffer inputs at up to 160 ps of transition after the
tree (``reports/4_cts_clock_slew.rpt``), which the first sign-off run found
(below), so none of them would have passed the own clock slew check.

Split gates (runs x1 to x7) gave the best hold figures. Their final
netlist, though, could not be proven equal to the RTL: the equivalence
check found no partner for the 32 added gates and ended without a verdict,
also when set to accept copies of clock gates
(tools/backend_log_excerpts.txt). A check that does not conclude fails, so
the split was dropped. Driving a whole tap from one large gate was tried as
well. An ICGx5 (run x8) left 90.8 ps of clock transition at its 53
flip-flops, over the 75 ps limit, and an ICGx8DC (runs x9 and x11) kept the
limit but ended the global route at -2.0 ps with two edges over. Both were
stopped there.

Hanging each gate on the tree level that was expected to bring its
flip-flops to a target (x6 to x12) worked while the placement stayed the
same, but it rests on arrivals measured before the tree is loaded and
repaired. Once the chains were rebalanced (run r2), the same rule put the
capture registers at -27 to +13 ps and left 1,718 hold buffers on them, so
it was dropped too. The release's flow is run z3. The tap's own fence and
the gate at the centre of its flip-flops leave one buffer level below the
gate (two gates also lose the root buffer that drove their leaf buffers),
and the capture registers clock within 6 ps of the mean. The enables gain
33 ps against n0. The capture stage keeps 1,158 hold buffers, 14 % fewer
than n0, which is not the design-out that was asked for. That item stays
open in the README.

First sign-off run
------------------

The flow of run x10 was signed off at commit baff5d1 with ``--record``.
The sign-off command passed every check (28), but three of the project's
own checks failed:

- The chains came out at 745 to 786 flip-flops, 5.5 % apart against 5 %.
  The stitch gives each chain a band of the same number of flip-flops and
  then moves each synchronizer's second stage behind its first, into
  another chain. Each band now counts a first stage with its partner and
  skips the second stages, and the chains came out at 768 to 769.
- 42 clock tree pins were over the 75 ps limit, the worst 133.3 ps at the
  slow corner, all at the inputs of the memory clock buffers and of the
  root buffer. Three levels above its leaf, some memories' buffers hung on
  the clock port's own net, or on nets that span several tiles (152 ps in
  run z2). A memory buffer now hangs no higher than a net whose driver
  stands within 40 um of the pin, and never on the port's net. At 25 um
  (run z4) the global route ended two edges over.
- The floorplan check held the 2.0 netlist's 55.26 % to the 1.0 target of
  55 % within 0.25 points. The outline is fixed, so the figure is now
  reported and not judged.

Routing reserve
---------------

Run x2 (split gates and the per-tap fences, no padding) ended the global
route at 15 % (10 % on M4) with two edges over, on M2 and M4 at (58.7,
54.7) and (63.3, 54.2) um, and at 20 % with six. The nets through those
edges were read from the congestion report and traced in the placed
netlist. Most are the configuration bus, not the tap broadcast: the
registers' write data, byte strobes and register selects
(``u_regs.cfg_wdata_o``, ``cfg_addr_o``, their decoders, and rebuffered
selects with 12 to 16 loads across four tiles), and the read-back of
``cfg_rdata_o`` from tiles 0 to 2. They meet the tiles' limit and mask
registers (``monitor_request_limit``, ``monitor_byte_limit``, ``qos_mask``,
``id_mask``, ``id_match`` and ``cfg_rdata_o``, 1,792 flip-flops), which
gather at the height of the roller that they compare with.

Horizontal wire of the global route's guides, in um per gcell row of
0.57 um summed over the die's width and averaged over each band of rows,
split into the tap broadcast (the nets from the capture registers through
buffers and inverters) and the rest, from a global route at 20 % of the
placement of run x2 and of run x10 (M4 holds about 2,020 um a row under the
reserve)::

   rows, um        M4 broadcast  M4 other  M6 broadcast  M6 other
   run x2
   5.4 to 16.0          112         760          102         271
   16.0 to 52.0         545         602          299         227
   52.0 to 66.0           1       1,105            0         490
   66.0 to 73.4           0         518            0         176
   run x10
   5.4 to 16.0          227         758          155         283
   16.0 to 52.0         466         705          276         267
   52.0 to 66.0          15       1,037            7         457
   66.0 to 73.4           0         609            0         212

The tap broadcast runs at 16 to 52 um, where the filters' compares stand.
The rows at 52 to 66 um carry almost none of it and the most M4 of any
band, nearly all of it the configuration bus. The same measure on the
released 2.0 layout (base outline) gives the same pattern, 1,182 um of M4 a
row at 52 to 66 um of which 8 um is broadcast, so the edges that
runs/14_speed_grade.rst put down to the tap broadcast in the tile middles
were most likely the configuration bus too. That record was not changed,
and the 2.0 layout keeps its reserve. Padding the 1,792 registers
by four sites on each side through placement took the edges over the
reserve out of those rows: the tightest area of run x10 is at (123.1, 21.7)
um, 103 % of what detailed routing can fill, with 0.2 % of the die over
100 % (run x2: 106 % and 0.6 %).

With the tile middles relieved, the edges over the reserve moved to the tap
broadcast over the compares, at y = 20 to 25 um near the tile boundaries
(x = 65 and 109 um). Of the runs at 20 % with four sites of padding, x3,
x4, x6, x7, x10, x12 and r2 routed clean and y1, y2, y5, y6 and x8, x9, x11
ended one to four edges over, each a track over on M4, 10 to 16 of whose
nets were the broadcast. A placement density of 0.56 (run z1) ended two
edges over. Six sites of padding (runs z2 and z3) routed clean, and the
release keeps them.

The release keeps the 20 % reserve of releases 1.0 and 1.1 on every layer.
Its margin is thin: edges of the broadcast's area stand a track from the
reserve in most runs, and small changes to the clock tree tipped it. In the
broadcast's area (x from 2 to 176 um, y from 16 to 50 um) the guides of a
global route of run x10 leave on average 3.0 M4 tracks and 4.0 M6 tracks
free under the reserve in each gcell row of 0.57 um, about 180 M4 and 240
M6 tracks across the area's height. These figures are estimates from the
guides' horizontal runs, without the power straps.

Attempts stopped early
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Run
     - Change
     - Result
   * - x2
     - x1 with per-tap fences and ICGx2 gates, no padding
     - global route 2 edges over at 15 %, 6 at 20 %
   * - x8
     - one ICGx5 per tap driving its 53 flip-flops
     - 90.8 ps of clock transition after the tree; 1 edge over
   * - x9, x11
     - one ICGx8DC per tap driving its 53 flip-flops
     - -2.0 ps and 2 edges over at global route
   * - r3
     - the root buffer taken out, no rehang, four sites of padding, memories
       three levels up
     - 2 edges over
   * - y1, y2
     - after the chain fix: no rehang (y1), rehang without the buffer
       choice (y2)
     - 1 edge over each
   * - y5
     - a leaf buffer of its own for each 14 capture flip-flops
     - 4 edges over
   * - y3
     - the root buffer taken out as in z3, four sites of padding
     - +21.0 ps routed, but 149 ps of transition at a capture leaf
       buffer's input after the tree
   * - y6
     - y3 with the rehang
     - -7.0 ps and 2 edges over
   * - z1
     - placement density 0.56
     - 2 edges over
   * - z4
     - memory reach 25 um
     - 2 edges over
