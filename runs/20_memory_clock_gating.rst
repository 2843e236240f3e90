Memory clock gating (release 2.3)
=================================

Release 2.3 is a new base-layer revision of the narrow speed grade with the
release 2.2 function, in which each memory clock pin is gated by the
accesses that it serves (doc/specification.rst, section Memory clock gating
(release 2.3)). Every figure below names the run that made it. Runs a1 to
a9 were made in copies of the revision's tree with the clock tree step
changed by hand, before the change was committed; their rows in runs.csv
name the commit that the copy started from.

Power in release 2.2
--------------------

The 2.2 sign-off run of the metal-only change (record run at 93221cc) and
the own run of the power check on the traffic window alone
(``make lowpower-power-window``, configuration
signoff/bwm-fast-narrow-metal-window.toml, from 1427.491 to 5229.697 ns,
the first and last tap record of the workload run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (typical corner)
     - Whole workload run
     - Traffic window
   * - total
     - 108.2 mW
     - 113.0 mW
   * - macros
     - 81.4 mW
     - 81.4 mW
   * - of which clock-pin energy (18 pins x 2 edges x 1.345 pJ x 1.2 GHz)
     - 58.1 mW
     - 58.1 mW
   * - of which fixed macro power (signoff ``[power] macro_mw``)
     - 22.0 mW
     - 22.0 mW
   * - of which other Liberty power of the macros
     - 1.3 mW
     - 1.3 mW
   * - clock, sequential, combinational
     - 6.5, 13.7, 6.7 mW
     - 6.5, 14.9, 10.2 mW

Every memory took both clock pins on every core edge, so 58.1 mW did not
depend on the traffic. The macros' Liberty is typical only, so these and
all macro figures below are estimates.

Rules and model counts
----------------------

The RTL change (lowpower/rtl.patch) skips empty drains, forwards only from
the previous performed update, opens a bank's read clock only for a read
that is used and its write clock only for a write, and gates each record
memory on its enable. With one write for every performed update, the model
count (``make lowpower-memory-use``, lowpower/memory_use.py on
tests/cases/workload.txt) put the write clocks at 38 to 64 % of the run's
cycles and 58 to 99 % of the traffic window's. The estimate was then about
67 mW on the whole run and 78 mW in the window, over the goal's 75 mW there.
The design review of the section (doc/design_review.rst, row Z1) showed
that the whole-run goal then hides the busy taps. A run of updates to one
word now writes the memory once, at its last update, because the next
drain forwards the sum anyway:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Model count (share of core edges, reset edges included)
     - Whole run (7,315 edges)
     - Traffic window (4,559 edges)
   * - bank read clocks
     - 7.3 to 9.0 %
     - 9.4 to 12.2 %
   * - bank write clocks
     - 10.3 to 15.6 %
     - 13.1 to 21.7 %
   * - record memory clocks (48 writes, 10 word-0 reads, 67 reset edges)
     - 1.7 %
     - 1.1 %

The record run below measured every memory clock pin's share of core edges
on the sign-off command's own activity of the workload run
(``make lowpower-clock-share``, lowpower/clock_share.py): all 18 equal the
model's count to the fourth decimal, and so do the traffic window's shares
on the activity of the own window run (``make lowpower-clock-share
SHARE_RUN=build/signoff/power-window-lowpower SHARE_COLUMN=window``;
runs/signoff/bwm-fast-narrow-lowpower_clock_share*.txt). In 2.2 every pin
read 1.0000.

Clock tree
----------

Each gate first took the place of the buffer that release 2.1 put at each
memory pin. Gates are slower than buffers, and the memories' early clock is
what keeps their 50 ps hold off the bank loop (Y4). The attempts, judged
on the routed layout of each copy (slow-corner setup, fast-corner hold, and
the memory figures of ``make memory-timing``):

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Change
     - Result
   * - a1
     - ICGx1 at the pin, in place of the 2.1 buffer, fed three levels above
       the nearest leaf
     - 309 ps of clock transition at the pins; memory clocks 48 to 101 ps
       after the register mean (slow); 318 hold buffers at memory inputs and
       72,005 cells
   * - a2
     - ICGx1 with a BUFx12f after it at the pin
     - Memory clocks -37 to +19 ps; 205 hold buffers on chains to memory
       inputs (2.1: 125)
   * - a3
     - ICGx5 at the pin, no buffer
     - Memory clocks -44 to +11 ps (placement parasitics); the global route
       went 1 gcell edge over the reserve, stopped
   * - a4
     - ICGx8DC at the pin
     - Its clock pin loaded the feed nets to 106 ps of transition, 31 pins
       over the limit
   * - a5
     - a2 and a3 fed four levels up
     - Unchanged: the 40 um reach stops every walk before a fourth level
   * - a6
     - Both gates of a memory beside the tree buffer that drives the 2.1
       feed net, on that buffer's input, with a BUFx12f at the pin
     - Memory clocks -74 to -18 ps, 97 hold buffers on memory chains; bank
       loop +25.5 ps, since bank 3 still hung on a lower net and three hold
       buffers stood on its write data; 9 gate clock pins at 80 ps, because
       eight gate pins doubled the load of one feed net
   * - a7
     - Reach 60 um for the gates, and each feed net's driver upsized to
       BUFx24 (input load as a BUFx12f)
     - Memory clocks -123 to -55 ps, bank loop +67.1 ps, gate enables
       +43.1 ps, 54 hold buffers on memory chains, no pin over the
       transition limit, setup +24.2 ps
   * - a8
     - a7 with the one-write-per-run RTL
     - Global route 3 gcell edges over the reserve at y = 50 to 53 um, over
       the configuration bus and the compares at the tile middles; stopped
   * - a9
     - Placement density 0.56 (j: padding 8 sites at 0.58 instead)
     - Both routed with no edge over the reserve. Both took out one capture
       gate's root buffer by the 2.1 rule, which left an ICGx1 driving four
       leaf buffers at 148 ps (5 and 18 pins over), the case of runs/18 s1
   * - a10
     - a9 at 0.56 with every capture gate's root buffer kept
     - Setup +23.2 ps, hold +4.7 ps, no pin over the limit, memory clocks
       -77 to -55 ps, bank loop +58.4 ps, 16 hold buffers on memory chains;
       kept

The spares then went in after routing, as in release 2.2
(``make lowpower-layout``: spares/insert_spares.tcl, the route of the touched
nets alone, scripts/splice_def.py). Created at placement in runs/18 (s1 to
s4), they put the global route over its reserve in two of four runs, and the
reserve over the tile middles is thin in this revision too (a8). After
routing they leave the routed revision as measured and add only their own
nets and the 1,146 nets that cross their cells.

Record run
----------

``make lowpower-signoff SIGNOFF_FLAGS=--record`` at commit e9d0588 built the
revision from synthesis to GDS and views, with the spares, and gave::

   SIGNOFF PASS bwm-fast-narrow-lowpower: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.1 (record run at e5a7a21)
     - 2.3 (record run at e9d0588)
   * - setup, slow corner, both modes
     - +24.7 ps
     - +33.0 ps
   * - hold, fast corner, both modes
     - +6.0 ps
     - +3.9 ps (tap capture register ``address[7]`` of tap 6)
   * - tap input
     - +65.4 ps
     - +61.0 ps
   * - over-limit output
     - +83.1 ps
     - +69.0 ps
   * - port skew, core clock
     - 6.2 ps
     - 12.8 ps (limit 41.7 ps)
   * - memory clocks against the register mean, slow corner
     - -71.8 to +1.7 ps
     - -77.7 to -51.5 ps
   * - bank loop, read data to write data, slow corner
     - +53.8 ps
     - +58.5 ps
   * - memory clock gate enables, setup slow, hold fast
     - none
     - +48.6 ps, +124 ps or more
   * - hold buffers: all, on chains to memory inputs, tap capture
     - 4,357, 125, 1,214
     - 3,853, 16, 970
   * - clock tree slew, worst pin of 3 corners x 2 modes
     - 53.7 ps
     - 61.5 ps (limit 75 ps)
   * - cells: synthesized, final
     - 58,691, 68,808
     - 59,212, 70,236 (1,195 spares)
   * - SLVT share
     - 7.8 %
     - 7.9 %
   * - scan chains
     - 768 to 769
     - 779 to 781
   * - IR drop VDD, VSS (typical, workload activity)
     - 0.94 %, 1.04 %
     - 0.31 %, 0.35 %

Power, typical corner, sign-off power check (whole run) and own power run
on the traffic window (``make lowpower-power-window``); the macro split is
the clock-pin energy of the measured shares, the fixed 22 mW, and the rest
of the macros' Liberty power:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 2.2 whole run
     - 2.3 whole run
     - 2.2 window
     - 2.3 window
   * - total
     - 108.2 mW
     - 56.2 mW
     - 113.0 mW
     - 62.9 mW
   * - macros
     - 81.4 mW
     - 29.0 mW
     - 81.4 mW
     - 31.0 mW
   * - macros' clock pins
     - 58.1 mW
     - 5.8 mW
     - 58.1 mW
     - 7.7 mW
   * - clock
     - 6.5 mW
     - 6.8 mW
     - 6.5 mW
     - 6.8 mW
   * - sequential
     - 13.7 mW
     - 13.8 mW
     - 14.9 mW
     - 15.0 mW
   * - combinational
     - 6.7 mW
     - 6.6 mW
     - 10.2 mW
     - 10.1 mW
   * - switching
     - 9.0 mW
     - 9.0 mW
     - 11.6 mW
     - 11.6 mW
   * - leakage
     - 1.4 mW
     - 1.4 mW
     - 1.4 mW
     - 1.4 mW

The goal is at most 75.0 mW on the whole run. Release 2.3 has 56.2 mW,
52.0 mW below 2.2, and 62.9 mW in the traffic window, where 2.2 had 113.0
mW. The specification estimated about 57 and 64 mW. At 3.23 mW for each pin
open on every edge, the bank reads save 23.6 mW, the bank writes 22.4 mW and
the record memories 6.4 mW over the whole run, and the gates, enables and
feed drivers cost about 0.4 mW of clock and sequential power. The static
drop falls with the power, since the macros draw their clock energy on fewer
edges. The grid is still sized for every edge (doc/specification.rst,
section Power grid).

Beside the command, in the same run: equivalence of the final netlist with
the RTL (EQUIVALENT), the own checks (16 chains of 779 to 781 flip-flops
with the shift through each, four-state run, SLVT 7.9 %, clock tree slew),
the floorplan check (its utilization note still names the 2.0 synthesis,
which is the check's text for 2.1; the netlist is the 2.3 synthesis), the
spare check (1,195 spares in 40 clusters, 1.70 % of the logic cells, reach
28.4 um) and its bad input, the pin comparison with ``--same`` against the
2.1 layout, the bank bench (four runs) and each of its six bad inputs, the
records bench and its bad input, and two further DRC draws. The command's
DRC still draws 53 of the 264 windows per run (tb/pending, row
``drc-undrawn-windows``, tried again).

Open
----

* A mutant of the gating that no port can see (an enable stuck at 1, a lost
  reset term) is caught by the bank and record benches, which sign-off runs
  unmutated, so it survives sign-off's own draw if drawn (doc/design_review.rst,
  row Z4). The extra benches do not count at a release.
* The gates and the upsized feed drivers come after the tree is balanced.
  Port skew rose from 6.2 to 12.8 ps and the worst clock tree slew from
  53.7 to 61.5 ps, both measured, not rebalanced (row Z8).
* The thinnest hold slack is +3.9 ps, on tap 6's capture register
  ``address[7]`` from its port, against +6.0 ps in 2.1.
* At the requirements' 613 ps the tap inputs would miss by 10.4 ps and the
  over-limit outputs by 2.4 ps (doc/integration.rst, section Release 2.3).
* The floorplan check's utilization note names the 2.0 synthesis, the text
  it has for 2.1; the figure is that of the 2.3 layout.
* Power, IR drop and every memory path figure rest on the macros' typical
  views and are estimates.
