Base revision of release 2.3 (release 2.4)
==========================================

Release 2.4 lays out the release 2.3 netlist in the locked base outline
with the pins of release 2.0 (doc/specification.rst, section Base revision
of release 2.3 (release 2.4)). The runs below were made with the flow of
lowpower-base/ at 8 threads on the working tree between commits b954935 and
f151024, each from the stage that its change touched. Figures are the
flow's own stage reports, setup at the slow corner and hold at the fast
corner, unless a line says otherwise.

Netlist
-------

``make lowpower-base-netlist`` copies the 2.3 netlist and its stamp into
build/bwm-fast-lowpower-route, requires the copy's synthesis stamp to be
unchanged and compares the two files::

   stamp: build/bwm-fast-lowpower-route/synth.stamp unchanged
   netlist digest: PASS, build/bwm-fast-lowpower-route/synth.v equals build/bwm-fast-narrow-lowpower-route/synth.v, 0b7d80cc221416a81f44ddbe1d98166d73eea903a9ca25797ba0618bf69ae7ca

Its bad input, the same netlist with one comment line added
(``make lowpower-base-netlist-digest-bad``), fails as it should.

Known fixes applied
-------------------

The run records of this floorplan name three fixes. Each was applied once a
run showed the figure that asks for it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Fix
     - From
     - Figure in this revision
   * - Global route reserve of 15 %, 10 % on M4
     - release 2.0 (runs/14, runs v3)
     - run a2 at the placer's 20 %: four gcell edges one track over, at
       (108.6, 49.9) and (130.2, 55.6) um in the middles of tiles 4 and 5
   * - Placement density 0.56
     - release 2.3 (runs/20)
     - run a3 at 0.58 with the 2.0 reserve: one gcell edge one track over
       at (130.2, 55.0) um, tile 5
   * - Capture gates keep their root buffer
     - release 2.3 (runs/20)
     - part of the 2.3 flow, which the copy keeps unchanged

The configuration registers keep the six sites of padding of release 2.1,
which took the configuration bus out of the tile middles in the narrow
outline (runs/16). The edges over the reserve in a2 and a3 lie in the
tile middles all the same, at y = 50 to 56 um, with 15 to 22 nets each.
The one edge of a3 carries a feed net of the memory gates
(``clknet_2_1_0_clk_core_i``) among them. The nets were not traced
further.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 10 10 28

   * - Run
     - Change against the one before
     - Setup after the tree
     - Hold after the tree
     - Setup at global route
     - Outcome
   * - a1
     - the 2.3 flow in the base outline, density 0.58, with a check that
       the memory gates stand within 60 um of their pin
     - -
     - -
     - -
     - the check stopped the tree step: the stamp memory's gates would
       stand 70.2 um from its pin, on ``clknet_2_2_0_clk_core_i``
   * - a2
     - each memory takes the nearest leaf whose feed lets its gates stand
       within 60 um (the stamp memory took its second nearest leaf)
     - +3.8 ps
     - +5.3 ps
     - +17.6 ps
     - four edges over the 20 % reserve; 7 clock pins over 75 ps at the
       tree (77.4 ps at the gates on ``clknet_2_1_0_clk_core_i``)
   * - a3
     - the 2.0 reserve, 15 % and 10 % on M4
     - as a2
     - as a2
     - +19.3 ps
     - one edge over
   * - a4
     - placement density 0.56
     - +14.4 ps
     - +5.0 ps
     - +12.7 ps, repaired +20.0 ps
     - routed with no violation; final +19.4 ps setup and +5.8 ps hold;
       worst clock tree pin 55.9 ps; the release flow

Run a4 placed the cells differently, and the tree builder made another
tree (775 tree buffers against 1,331 in a2). In it every memory took its
nearest leaf, so the rule of a2 took effect in a2 and a3 only. The gates
hang on five feed nets:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Feed net (driver upsized to BUFx24)
     - Memories
     - Gates from their pin
   * - ``clknet_3_1__f_clk_core_i``
     - bank 0
     - 17.0 um
   * - ``clknet_2_1_0_clk_core_i``
     - banks 1, 2, 3
     - 41.1 to 57.8 um
   * - ``clknet_2_3_0_clk_core_i``
     - banks 4, 5, 7
     - 27.6 to 54.0 um
   * - ``clknet_1_0_0_clk_core_i``
     - bank 6, stamp memory
     - 37.5, 53.5 um
   * - ``clknet_3_6__f_clk_core_i``
     - sums memory
     - 26.0 um

``clknet_1_0_0_clk_core_i`` is driven by the level-1 buffer below the
root buffer (BUFx16f, upsized), so bank 6 and the stamp memory take their
edge earliest. Their gate enables have the least setup slack of the 18
(+40.1 ps at the slow corner, bank 6's read gate).

Macros
------

The floorplan rule of release 2.0 places the macros. The record memories
stand exactly where 2.0 has them. The banks stand 0.054 to 0.324 um east
of 2.0's, since the rule sizes the tile columns from the netlist's hub
area: 23.862 um for the 2.3 netlist against 23.814 um for the 2.0 one. The
gated tree and the route gave no reason to move them further.

Record run
----------

``make lowpower-base-signoff`` at eaf42ca, with ``signoff run --record``
for the sign-off command, gave (runs/signoff/bwm-fast-lowpower_report.txt)::

   SIGNOFF PASS bwm-fast-lowpower: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command refuses ``--release`` and ``--record`` in one run, so the five
faults, which are planted only at a release, were run through sign-off's
own fault check on a copy of the configuration without ``release = true``
(5 of 5 caught). The release run planted them under the release bars, and
each was caught there too (runs/23_release_2_4.rst). Everything beside
the command passed or failed as it should: the netlist digest and its bad
input, EQUIVALENT, 16 chains of 779 to 782 with the shift through each,
the four-state run, SLVT 8.4 %, the clock tree slew check, the floorplan
check, the spare check and its bad input, the bank bench (4 runs) and its
six bad inputs, the record bench and its bad input, both pin comparisons
(764 pins each), two further DRC draws (56 windows each, no violation) and
the memory clock shares.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow-corner setup, fast-corner hold)
     - 2.0 base
     - 2.3 narrow
     - 2.4 base
   * - setup
     - +33.2 ps
     - +33.0 ps
     - +24.5 ps (tap 7 input)
   * - hold
     - +5.8 ps
     - +3.9 ps
     - +1.5 ps
   * - tap input
     - +33.2 ps
     - +61.0 ps
     - +24.5 ps
   * - over-limit output
     - +99.2 ps
     - +69.0 ps
     - +103.1 ps
   * - port skew (limit 41.7 ps)
     - 14.7 ps
     - 12.8 ps
     - 15.5 ps
   * - clock tree slew, worst of 3 corners x 2 modes (limit 75 ps)
     - 57.6 ps
     - 61.5 ps
     - 55.9 ps (``clk_sys``); 54.2 ps at the memory gates
   * - bank loop, read data to write data (slow)
     - +64.3 ps
     - +58.5 ps
     - +66.6 ps
   * - memory clocks against the register mean (slow)
     - -143.2 to -71.6 ps
     - -77.7 to -51.5 ps
     - -116.8 to -32.7 ps
   * - memory gate enables, setup slow / hold fast
     - none
     - +48.6 / +124 ps
     - +40.1 / +140.2 ps
   * - hold buffers on chains to memory inputs
     - 4
     - 16
     - 5
   * - hold buffers, all / tap capture
     - 4,696 / 1,308
     - 3,853 / 970
     - 3,809 / 1,256
   * - cells, final
     - 68,866
     - 70,236
     - 70,285 (1,220 spares)
   * - SLVT
     - 7.0 %
     - 7.9 %
     - 8.4 %
   * - chains
     - 758 to 778
     - 779 to 781
     - 779 to 782

Port skew and clock tree slew are measured on the final layout, with the
gates hung and the feed drivers upsized after the tree was balanced (review
row Z8). Both are within their limits and near 2.0's, so the register
branches below the upsized drivers were not repaired.

The worst hold path (+1.5 ps, fast corner) runs from
``gen_tile[6].u_tile.cfg_rdata_o[12]`` straight into the scan input of
``monitor_byte_limit[27]``, a register behind a configuration clock gate
whose clock arrives 32 ps after the launch. The flow's own extraction gave
+5.8 ps as the worst hold slack of the layout. The worst setup path is the tap 7 write input, whose port
path carries six hold buffers (runs/signoff/bwm-fast-lowpower_tap_input.txt).
No target needs a change, so neither was worked on.

Spares, utilization and pins
----------------------------

The derived spare rule gave 1,220 spares in 41 clusters (15 hub, 9 capture
row, 12 rollers, 5 broadcast), 1.74 % of the logic cells, with every point
of the core within 28.6 um of a cluster and 4 spare flip-flops on
``clk_axi_i`` in the two hub clusters nearest the AXI registers. The 2.1
corners on the same routed layout gave 1,410 spares, 2.00 %, which fails
the check's bound. The floorplan check passed, judging the outline on the
freeze netlist (50.91 %), and reported the 2.3 netlist at 51.53 % and
52.10 % with spares.

The pins equal 2.0's shape for shape, and against the 2.3 narrow layout
729 pins stand in place and 33 east pins moved with the edge in their
order (``make lowpower-base-pin-compare``)::

   pin comparison PASS: 764 pins, 0 of 5 rules broken
   pin comparison PASS: 764 pins, 0 of 5 rules broken

Power
-----

The sign-off power check on the whole workload run (record run at eaf42ca)
and the own run of the check on the traffic window, from the first to the
last tap record (1427.491 to 5229.697 ns, ``make lowpower-base-power-window``,
signoff/bwm-fast-lowpower-window.toml, in build/signoff/power-window-lowpower-base),
against release 2.0 (its sign-off in the release run of 2.1 at 4fe9001,
which rebuilt the 2.0 layout byte for byte) and the 2.3 narrow layout
(record run at e9d0588 and its window run), all at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Figure
     - 2.0 whole run
     - 2.3 whole run
     - 2.4 whole run
     - 2.3 window
     - 2.4 window
   * - total
     - 108.9 mW
     - 56.2 mW
     - 56.6 mW
     - 62.9 mW
     - 63.3 mW
   * - macros
     - 81.4
     - 29.0
     - 29.0
     - 31.0
     - 31.0
   * - of which clock pins
     - 58.1
     - 5.8
     - 5.8
     - 7.7
     - 7.7
   * - of which fixed macro power
     - 22.0
     - 22.0
     - 22.0
     - 22.0
     - 22.0
   * - clock
     - 7.6
     - 6.8
     - 7.1
     - 6.8
     - 7.2
   * - sequential
     - 13.6
     - 13.8
     - 13.8
     - 15.0
     - 15.0
   * - combinational
     - 6.3
     - 6.6
     - 6.6
     - 10.1
     - 10.1
   * - switching
     - 9.0
     - 9.0
     - 9.0
     - 11.6
     - 11.6
   * - leakage
     - 1.4
     - 1.4
     - 1.5
     - 1.4
     - 1.5
   * - IR drop, VDD / VSS
     - 1.09 / 1.06 %
     - 0.31 / 0.35 %
     - 0.37 / 0.45 %
     -
     -

The goal of at most 75.0 mW on the whole run is met with 56.6 mW, and the
traffic window is under it too. The clock-pin part of the macros follows
from the measured shares at 3.23 mW a pin open on every edge, and the
shares are those of 2.3 on every pin to the fourth decimal, in the whole
run and in the window (runs/signoff/bwm-fast-lowpower_clock_share.txt and
``_clock_share_window.txt``), since netlist and workload are the same. The
base layout's longer clock nets cost 0.3 mW of clock power over 2.3. The
macro power and the drop rest on the memories' typical views and are
estimates.
