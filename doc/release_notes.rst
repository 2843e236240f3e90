Release notes
=============

Every release of Loiblpass-BWM is one commit, signed off by a single
``make signoff`` from a clean checkout with an empty build folder and the
thread counts that the Makefile pins. The sign-off figures of releases 1.0
to 2.1, of 2.2 to 2.4 and of 2.6 are gathered in the last three sections.
The README holds those of release 2.7.

Release 2.7
-----------

Release 2.7 repairs the AXI slave again in the four layouts that a quadrant
can take, by a functional ECO on the same routed layouts as release 2.6: 1.1
base (``bwm-base-ready``) and 1.1 narrow (``bwm-narrow-ready``) at 943.4 ps,
2.4 (``bwm-fast-lowpower-ready``) and 2.3
(``bwm-fast-narrow-lowpower-ready``) at 833.3 ps. Each replaces the 2.6
layout of the same name and keeps its pins shape for shape. ``BLOCK_ID`` is
unchanged.

* The 2.6 slave sampled ``reset_core_n_i`` a second time, in a ``clk_axi``
  register, beside the core synchronizer. With ``clk_axi_i`` ahead of
  ``clk_core_i`` and the fall between the two rises, or in the layouts
  without any skew, the two could take the fall one ``clk_axi`` edge apart,
  and a handshake then completed after the core registers had cleared. The
  readies now follow the synchronized core reset through a latch that is
  open while ``clk_axi_i`` is high (doc/interface.rst, section Resets;
  review rows AC1 to AC4).
* ``eco/ready_latch.patch`` holds the RTL change, and ``eco/ready_latch.tcl``
  puts one latch and nine gates into each routed layout, with no repair
  cell. No start cell moves. Release 2.6's ``eco/ready_reset.patch`` and
  ``eco/ready_reset.tcl`` stay in the tree, outside the build, and run at
  fe5da49.
* The locked testbench's ``reset_core`` run now raises ``clk_axi_i`` up to
  20 ps ahead of ``clk_core_i`` at one edge. The 2.6 RTL fails it, as do
  the functions of every earlier release.
* The timer reports the latch, through which the core reset borrows, with a
  setup slack of 0, so the worst setup slack of every layout now reads
  0.0 ps. The worst paths that do not end at the latch keep +28.2, +45.7,
  +22.6 and +33.0 ps on 1.1 base, 1.1 narrow, 2.4 and 2.3, within 0.2 ps
  of release 2.6. The models read the three readies up to 9.7 ps later
  than the flat block, which ``handoff/model_notes.csv`` names.
* On 2.4 and 2.3 the ECO's router again moved the wires of untouched nets,
  37 and 49, with 10 and 13 clock tree nets among them. The worst clock
  tree pin of 2.3 is 61.5 ps, as in release 2.3 (63.1 ps in release 2.6).

Release 2.7 is commit 774a2cf (tag v2.7). ``make signoff`` at 774a2cf ran
from a clean checkout in 3 hours 35 minutes (runs/27_axi_ready_latch.rst,
section Release run). It rebuilt the eight earlier layouts and the four of release 2.7 byte
for byte, and signed off the four with the release bars::

   SIGNOFF PASS bwm-fast-lowpower-ready: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bwm-base-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-narrow-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-narrow-lowpower-ready: 31 passed; not applicable: antenna, levels, faults

The README holds the figures of release 2.7.

Release 2.6
-----------

Release 2.6 repairs the AXI slave in the four layouts that a quadrant can
take, by a functional ECO on each routed layout: 1.1 base
(``bwm-base-ready``) and 1.1 narrow (``bwm-narrow-ready``) at 943.4 ps,
2.4 (``bwm-fast-lowpower-ready``) and 2.3 (``bwm-fast-narrow-lowpower-ready``)
at 833.3 ps. Each replaces the layout of the same function and outline,
whose pins it keeps shape for shape. ``BLOCK_ID`` is unchanged.

* A ready raised at the ``clk_axi`` edge that cleared the core reset
  synchronizer stayed high for that ``clk_axi`` cycle and completed a
  handshake after the core registers had cleared. A ``clk_axi`` register
  now samples ``reset_core_n_i`` at every edge, the three readies are gated
  with it and with the synchronized AXI reset, and a transfer whose ready
  was withdrawn ends with no response (doc/interface.rst, section Resets;
  review rows AC1 to AC4).
* ``eco/ready_reset.patch`` holds the RTL change, applied to copies of the
  1.1 and 2.3 trees, and ``eco/ready_reset.tcl`` puts one register and nine
  gates into each routed layout, with one buffer of repair. No start cell
  moves. Each ready is gated ahead of its port's output buffer.
* The locked testbench's ``reset_core`` run now starts its ready check one
  ``clk_axi`` edge earlier. Releases 1.0 to 2.5 fail it, since every
  earlier function has the fault, so ``make signoff-earlier`` no longer
  passes their bench check.
* The hand-off views of the four repaired layouts are committed in
  ``views/``; those of the layouts that they replace stay beside them.
* The 2.2 spare-cell layout and metal-only change are no longer rebuilt by
  ``make signoff``, since no delivered layout starts from them. Their
  scripts stay in spares/ and metal/ and run at the 2.2 release commit
  aa08f25.
* On 2.4 and 2.3 the ECO's router also moved the wires of 44 and 50 nets
  that the ECO does not touch, 12 clock tree nets among them on each, with
  the core clock's first levels. The worst clock tree pin of 2.3 rose from
  61.5 to 63.1 ps (limit 75 ps); the other figures moved by 2.4 ps at most
  (section Figures of release 2.6).

Release 2.6 is commit fe5da49 (tag v2.6). ``make signoff`` at fe5da49 ran
from a clean checkout, rebuilt the eight earlier layouts and the four
repaired ones byte for byte as runs/release_layouts.sha256 states, and
gave, with the release bars, the rebuilt check of the committed views (20
of 20 on each layout), the record check and, on 2.4, the five gating
faults
(runs/26_axi_ready_repair.rst, section Release run)::

   SIGNOFF PASS bwm-base-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-lowpower-ready: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bwm-narrow-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-narrow-lowpower-ready: 31 passed; not applicable: antenna, levels, faults

Its figures are in section Figures of release 2.6.

Release 2.5
-----------

Release 2.5 re-issues the hand-off views of the four layouts that a
quadrant can take: 1.1 base (``bwm-base-eco``) and 1.1 narrow
(``bwm-narrow-eco``) at 943.4 ps, 2.4 (``bwm-fast-lowpower``) and 2.3
(``bwm-fast-narrow-lowpower``) at 833.3 ps. No RTL, netlist or layout
changes, every final DEF is byte for byte as released, and ``BLOCK_ID`` is
unchanged (doc/integration.rst, section Hand-off views).

* Each layout's abstract, timing models of both modes at three corners,
  stand-alone SDC for each mode and corner with the reference arrivals, the
  input transitions and the pin comparison of its pair are committed in
  ``views/``, with digests of the netlist, GDS and parasitics. Sign-off's
  rebuilt check compares them with the views built from the layout.
* The models were written with each input's transition from the stated
  driving cell. Their setup and hold arcs carry the block's derates, and the
  top level derates the cell by 5 % and applies the block's uncertainty.
* ``make handoff-check`` times every model against the flat block (worst
  3.2 ps optimistic and 2.4 ps pessimistic over the four layouts) and
  compares every abstract with its layout (7 of 7 rules on each).
* The GDS is written without time stamps.
* The top level sees 22 to 51 ps less over-limit margin than sign-off
  reports (review row AB6).

Release 2.5 is commit f064e9d (tag v2.5). ``make signoff`` at f064e9d ran
3 hours 55 minutes from a clean checkout and gave, with the release bars
and the rebuilt and record checks (runs/25_release_2_5.rst)::

   SIGNOFF PASS bwm-base-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-lowpower: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bwm-narrow-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-narrow-lowpower: 30 passed; not applicable: frozen, antenna, levels, faults

All ten earlier layouts came out byte for byte as released, and all 80
committed view files as committed.

Release 2.4
-----------

Release 2.4 is commit 49c86d3 (tag v2.4), ``bwm-fast-lowpower``, the base
revision of release 2.3:
the 2.3 netlist, unchanged and checked by digest, laid out in the base
outline with every pin where release 2.0 has it (doc/specification.rst,
section Base revision of release 2.3 (release 2.4)). Its function and
``BLOCK_ID`` (0x4257_2110) are those of 2.3.

* The memory clock gates follow the 2.3 rule, and each memory takes the
  nearest leaf whose feed lets its gates stand within 60 um of its pin.
* The global route keeps the 2.0 reserve (15 %, 10 % on M4), and placement
  the 2.3 density of 0.56, each after a run that went over the reserve
  without it (runs/22_base_revision.rst).
* The spare rule finds its regions in the layout: 1,220 spares, 1.74 % of
  the logic cells. Releases 2.2 and 2.3 keep the 2.1 corners.
* Sign-off plants five faults of the gating at a release, each caught by
  the bank or the record bench (review row Z4).

The figures are those of the record run at eaf42ca: setup +24.5 ps, hold
+1.5 ps, tap input +24.5 ps, over-limit output +103.1 ps, port skew 15.5
ps, clock tree slew 55.9 ps, 56.6 mW on the whole workload run, and an IR
drop of 0.37 % and 0.45 %. The memory clock shares equal those of 2.3 on
all 18 pins.

``make signoff`` at 49c86d3 ran 1 hour 33 minutes from a clean checkout and
gave, with the release bars, the five gating faults and the record check
(runs/23_release_2_4.rst)::

   SIGNOFF PASS bwm-fast-lowpower: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The nine earlier layouts, 2.3 among them, came out byte for byte as
released against runs/release_layouts.sha256.

Against release 2.3, the duplicates tool reports four pairs, each of the
same shape with other names: the 2.4 make include's spare insertion recipe
beside those of 2.3 and 2.2, its netlist copy beside that of 2.1, and its
source copy beside that of 2.2. They stay as copies, so that the recipes of
the released layouts are not edited.

Release 2.3
-----------

Release 2.3 is commit 47a4629 (tag v2.3), ``bwm-fast-narrow-lowpower``: a
new base-layer revision of the narrow speed grade with the function of the
2.2 metal-only change (``BLOCK_ID`` 0x4257_2110), in which every memory
clock pin is gated by the accesses that it serves (doc/specification.rst,
section Memory clock gating (release 2.3)):

* A bank memory's read clock opens only for a read that is used, and its
  write clock only for a write. Empty drains are skipped, and a run of
  updates to one word writes the memory once, at its last update.
* Each record memory's clock opens only on its enable.
* Each memory's two gates stand beside the tree buffer from whose input
  net release 2.1 fed the memory's clock buffers, with a buffer at each pin,
  so the memories still take their edge before the register mean.
* The spares of the spare rule go into the routed layout, as in release
  2.2. The placement density is 0.56 (2.1: 0.58).

``make signoff`` at 47a4629 ran 1 hour 40 minutes from a clean checkout and
gave, with the release bars and the record check (runs/21_release_2_3.rst)::

   SIGNOFF PASS bwm-fast-narrow-lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The eight earlier layouts, both 2.2 layouts among them, came out byte for
byte as released against runs/release_layouts.sha256.

The figures are those of the record run at e9d0588
(runs/20_memory_clock_gating.rst): 56.2 mW on the whole workload run
against 108.2 mW in release 2.2 (goal: at most 75.0 mW) and 62.9 mW in the
traffic window against 113.0 mW, setup +33.0 ps, hold +3.9 ps, tap input
+61.0 ps, over-limit output +69.0 ps, the bank loop +58.5 ps, 16 hold
buffers on memory inputs against 125 in 2.1, and an IR drop of 0.31 % and
0.35 %. The power and drop figures are estimates, since the memories'
views are typical only.

Release 2.2
-----------

Release 2.2 is commit aa08f25 (tag v2.2). It has two configurations on the narrow
speed grade of release 2.1:

* ``bwm-fast-narrow-spares``, the routed 2.1 layout with spare cells in
  clusters on free sites, with no 2.1 cell moved or removed and only the new
  and touched nets routed again (doc/specification.rst, section Spare cells
  (release 2.2)).
* ``bwm-fast-narrow-metal``, the metal-only change on that layout, which
  sets each interrupt bit once for each crossing of the limit
  (doc/interface.rst, section Over-limit interrupt). It adds, removes,
  resizes and moves no cell, and the base-layer comparison
  (checks/base_layers.py) holds every base layer to the spare-cell layout.

``make signoff`` at aa08f25 ran 1 hour 45 minutes from a clean checkout and
gave, with the release bars and the record check (runs/19_release_2_2.rst)::

   SIGNOFF PASS bwm-fast-narrow-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast-narrow-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The six earlier layouts came out byte for byte as released against
runs/release_layouts.sha256. The figures are those of the record runs
(runs/18_spares_and_metal_change.rst): setup +27.3 and +26.9 ps, hold +5.8
ps in both, tap input +65.2 and +62.5 ps, over-limit output +79.2 and +67.2
ps, 108.2 mW and an IR drop of 0.94 % and 1.04 % in both. The spare-cell
layout holds 1,195 spares in 40 clusters, 1.71 % of the logic cells, within
28.2 um of every point of the core. The change used 51 of them, rerouted
the 95 nets that it touched and no other, and needs new masks for M2 to M7
and V1 to V6, every base layer unchanged.

Release 2.1
-----------

Release 2.1 is commit 4fe9001 (tag v2.1), the 1.2 GHz speed grade of
release 2.0 laid out in the narrow outline of release 1.1 from the 2.0
netlist unchanged. Every pin stands where the 1.1 narrow layout has it
(doc/specification.rst, section Narrow speed grade (release 2.1)). It has
its own sign-off configuration (signoff/bwm-fast-narrow.toml), and the
review of its plan is in doc/design_review.rst, rows W1 to W8.

What changed against the 2.0 flow (runs/16_narrow_speed_grade.rst):

* Each tap's capture flip-flops and clock gate stand together in a fence.
  The gates take their clock 67 to 73 ps before the register mean at the
  slow corner, where 2.0 had 94 to 130 ps and the 2.0 flow in the narrow
  outline 97 to 121 ps. The tap valid enables have +66.1 ps (2.0: +33.1 ps).
* The global route is back at the 20 % reserve of releases 1.0 and 1.1,
  after padding the configuration registers took their bus off the tile
  middles.
* The chains count each synchronizer pair in its band (768 to 769 flip-flops).
* The memory clock buffers hang no higher than a net whose driver is within
  40 um of the pin.

The record run (``make fast-narrow-signoff SIGNOFF_FLAGS=--record`` at
e5a7a21) gave SIGNOFF PASS with 28 checks, and commit 27927a8 wrote its
figures into runs/signoff.csv. The release run of 4fe9001 took 3 hours
35 minutes (12,921 s), rebuilt releases 1.0, 1.1 and 2.0 and built 2.1
(runs/17_release_2_1.rst)::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed in all six. The own checks, the clock tree slew
check, the floorplan check and the DRC stand-in passed on all six final
layouts, and all seven pin comparisons passed. The five layouts of releases
1.0, 1.1 and 2.0 came out file for file as released, and that of 2.1 as in
the record run. CI passed in 29 minutes beside it. The commits between
4fe9001 and the start of release 2.2 changed only runs/, doc/, tb/pending
and the README.

The DRC stand-in (``make drc-standin``, checks/drc_standin.py) came with
this release. The sign-off command's DRC check samples windows of the die,
three draws a configuration, and in releases 1.0 to 2.0 no draw took the
easternmost columns, which hold the record memories and the east pins. The
stand-in runs the same deck on every window that no draw took, so in the
2.1 release run every window of all six layouts was checked. It fails on an
M2 spacing error planted in an east window (``make drc-standin-bad``). Like
the sign-off check it does not see a 10 nm gap between two minimum-width M2
wires, which no M2 spacing rule of the deck flags.

Left open at this release:

* The capture stage keeps 1,214 hold buffers on its tap port paths (2.0:
  1,308, the 2.0 flow in the narrow outline: 1,344), with 4,357 hold
  buffers in all (2.0: 4,696). The capture registers clock within 6 ps of
  the mean, and to need no buffer they would have to clock about 30 ps
  before it at the fast corner and 48 ps at the slow one, past the sign-off
  bound of 41.7 ps on port registers. Split gates could not be proven equal
  to the RTL, and gates hung higher did not hold once the placement changed.
* With memory clock buffers hung no higher than 40 um from their pins, some
  memories clock at the mean and 125 hold buffers end on memory inputs
  (2.0: 4).
* Gcell edges over the tap broadcast's compares stand a track from the 20 %
  reserve, and small changes to the clock tree put one to four of them over
  in the attempts.
* At the requirements' 613 ps the tap inputs would miss by 6.0 ps
  (doc/integration.rst, section Release 2.1).
* The hand-off views were not read back into a top-level timing run.

Release 2.0
-----------

Release 2.0 is commit 6917083 (tag v2.0), the 1.2 GHz speed grade of
release 1.1 in the base outline. It keeps the function, registers and cycle
behaviour at every port, runs ``clk_core_i`` at 833.3 ps, and has every pin
where the 1.1 base layout has it (doc/specification.rst, section Speed
grade (release 2.0)). It needs no RTL change. It has its own sign-off
configuration (signoff/bwm-fast.toml), and the review of its plan is in
doc/design_review.rst, rows V1 to V9.

Its clocking feeds the memory clock pins earlier and gives each tap's valid
flip-flop its own port buffer. That designed the hold buffers of the bank
loop and of the tap input paths out at their hold checks
(runs/14_speed_grade.rst).

The record run (``make fast-signoff SIGNOFF_FLAGS=--record`` at adbb8b8)
gave SIGNOFF PASS with 28 checks in 31 minutes, and commit 3bbbfd3 wrote
its figures into runs/signoff.csv. The release run of 6917083 took 2 hours
30 minutes (9,024 s) for five configurations (runs/15_release_2_0.rst)::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and pin comparison passed, and the 1.0 and 1.1 layouts came
out file for file as released. CI passed in 34 minutes beside it.

Left open at this release:

* The worst paths are the tap inputs into the capture clock gates
  (+33.2 ps) and the tap broadcast into the filters' address compares, which
  stay ripple chains. Trees were tried and cost 5,800 cells and routing
  overflow.
* The capture data flip-flops carry four or five hold buffers on their port
  paths, with 40 ps or more of setup slack.
* The global route keeps a reserve of 15 % (10 % on M4), against 20 % in
  releases 1.0 and 1.1.
* The fabric gets 71.6 ps less outside the block on the taps and over-limit
  bits (65 % of the shorter period).
* There is no narrow revision (release 2.1 added it), and ``BLOCK_ID``
  reads as in release 1.1.

Release 1.1
-----------

Release 1.1 is commit 41508a0 (tag v1.1). It adds the over-limit interrupt
to both revisions of release 1.0 as an ECO on their routed layouts, which
moved, removed and resized no 1.0 cell (doc/specification.rst, section
Over-limit interrupt (release 1.1)). The RTL, model, bench and case changes
are patches in eco/. Its review is in doc/design_review.rst, rows U1 to U5,
and it has its own sign-off configuration (signoff/bwm-eco.toml), which
freezes the ports, pins, outline, placement and clock tree of 1.0.

.. csv-table:: ECO figures against their bounds
   :header: "Figure", "Bound", "Base", "Narrow"

   "cells added", "600", "288", "276"
   "cells moved, removed, resized", "0", "0, 0, 0", "0, 0, 0"
   "nets rerouted", "1,000", "389", "405"

The record run at 3efc40c gave SIGNOFF PASS for both configurations. The
release run of 41508a0 took 2 hours 10 minutes (7,772 s)
(runs/13_release_1_1.rst)::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   pin comparison PASS: 764 pins, 0 of 5 rules broken

The final netlist of each revision was proven equal to the patched RTL.
From this release on, runs/signoff/ holds excerpts of every configuration:
the worst path of each mode and the tap input and over-limit output paths,
the drop of each rail, the power, the clock tree slew, the DRC draws and
the pin comparisons.

The record read check of the 1.1 bench's ``reset_sys`` run needs reads that
fall inside the record writer's burst, so a change of the slave's latency
would fail it on a correct design.

Release 1.0
-----------

Release 1.0 is commit 3c7b4c5 (tag v1.0), the block at 1.06 GHz in two
revisions, the base outline (``bwm-base``) and the narrow outline
(``bwm-narrow``). The release run took 51 minutes (runs/12_release.rst)::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken

The narrow revision has the thinnest hold slack of any release, +3.4 ps,
which release 1.1 kept. The plan's "about 50,000" placed cells was an
estimate. The block has 62,603 and 62,521 placed cells and 68,629 and
67,877 in the final layouts, and the specification corrects the estimate
(section Size). It is not a miss, so it has no pending row.

Figures of releases 1.0 to 2.1
------------------------------

Base 1.0 and narrow 1.0 come from runs/12_release.rst, base 1.1 and narrow
1.1 from runs/13_release_1_1.rst, 2.0 from runs/15_release_2_0.rst, and 2.1
from the record run of e5a7a21, which the release run gave again
(runs/17_release_2_1.rst).

.. csv-table::
   :header: "Target", "Specification", "Base 1.0", "Base 1.1", "2.0", "Narrow 1.0", "Narrow 1.1", "2.1"

   "records taken per cycle", "8", "8", "8", "8", "8", "8", "8"
   "setup, slow corner, both modes, extracted", "no violation, 28 ps uncertainty, 5 % OCV", "+28.2 ps", "+28.2 ps", "+33.2 ps at 833.3 ps", "+45.7 ps", "+44.7 ps", "+24.7 ps at 833.3 ps"
   "hold, fast corner, both modes", "no violation, 8 ps uncertainty", "+5.7 ps", "+5.5 ps", "+5.8 ps", "+3.4 ps", "+3.4 ps", "+6.0 ps"
   "tap input, over-limit output, port registers from the mean", "65 % of the period outside the block", "+42.5 ps, +144.2 ps, 6.1 ps", "+42.6 ps, +140.7 ps, 6.2 ps", "+33.2 ps, +99.2 ps, 14.7 ps (at 541.6 ps)", "+45.7 ps, +140.5 ps, 8.5 ps", "+44.7 ps, +137.2 ps, 8.4 ps", "+65.4 ps, +83.1 ps, 6.2 ps (at 541.6 ps)"
   "AXI4-Lite and interrupt budgets", "850 ps", "met", "met", "met", "met", "met", "met"
   "clock transition, every clock tree pin, three corners, both modes", "75 ps", "57.9 ps (slow)", "57.9 ps (slow)", "57.6 ps (slow)", "56.1 ps (slow)", "56.1 ps (slow)", "53.7 ps (slow)"
   "clock pin slew, typical corner", "60 ps", "31.0 ps", "31.0 ps", "29.7 ps", "24.1 ps", "33.3 ps", "30.0 ps"
   "SLVT share", "at most 25 %", "1.7 % of 68,629 cells", "1.7 % of 68,917 cells", "7.0 % of 68,866 cells", "1.1 % of 67,877 cells", "1.1 % of 68,153 cells", "7.8 % of 68,808 cells"
   "outline", "2:1 at 51 %, die 25,800 to 26,400 um2; narrow 55 %, same height", "core 224.100 x 112.050 um, die 26,088 um2, 50.91 %", "the same outline, 51.06 %", "the base outline, 51.24 %", "core 207.792 x 112.050 um, 54.90 %", "the same outline, 55.07 %", "the 1.1 narrow outline, 55.26 %"
   "pins", "sides, eastern tenth; narrow keeps north, south and west", "pass", "pass, every pin as in 1.0", "pass, every pin as in 1.1 base", "pass, 729 pins in place, 33 east pins moved in order", "pass, every pin as in 1.0", "pass, every pin as in 1.1 narrow; against 2.0, 729 in place, 33 east pins in order"
   "routing layers", "signals M1 to M7, M8 and M9 for supply", "signals M2 to M7", "signals M2 to M7", "signals M2 to M7", "signals M2 to M7", "signals M2 to M7", "signals M2 to M7"
   "power, typical corner, workload run", "estimate", "98.0 mW", "98.0 mW", "108.9 mW", "99.3 mW", "99.3 mW", "108.0 mW"
   "static IR drop, worst rail", "3 %", "0.98 % (6.9 mV)", "0.98 % (6.9 mV)", "1.09 % (7.6 mV)", "0.97 % (6.8 mV)", "0.97 % (6.8 mV)", "1.04 % (7.3 mV)"
   "DRC, LVS, routing", "no class of error beyond a stock block's", "pass; DRC on 126 of 276 windows in three draws", "pass; the same windows", "pass; DRC on 130 of 276 windows in three draws", "pass; DRC on 120 of 264 windows in three draws", "pass; the same windows", "pass; DRC on 123 of 264 windows in three draws, and the stand-in on the rest"
   "scan chains", "16, lengths within 5 %", "758 to 775", "758 to 775", "758 to 778", "754 to 779", "762 to 779", "768 to 769"
   "coverage, lines and branches", "90 %", "100 %, 100 %", "100 %, 100 %", "100 %, 100 %", "100 %, 100 %", "100 %, 100 %", "100 %, 100 %"
   "mutants caught", "26 of 30, 14 of 20", "29 of 30, 20 of 20", "29 of 30, 20 of 20", "29 of 30, 20 of 20", "29 of 30, 20 of 20", "29 of 30, 20 of 20", "29 of 30, 20 of 20"
   "final netlist equal to the RTL", "proved", "equiv and rtl pass", "equiv, rtl and own step pass (patched RTL)", "equiv, rtl and own step pass", "equiv and rtl pass", "equiv, rtl and own step pass (patched RTL)", "equiv, rtl and own step pass"
   "ECO: cells added; moved, removed, resized; nets rerouted", "at most 600; 0; at most 1,000", "no ECO", "288; 0, 0, 0; 389", "no ECO, a new layout", "no ECO", "276; 0, 0, 0; 405", "no ECO, a new layout"
   "cells: synthesized, placed, final", "about 50,000 placed", "57,933, 62,603, 68,629", "58,283 (patched RTL), 68,917 final", "58,691, 63,574, 68,866", "57,933, 62,521, 67,877", "58,283, 68,153 final", "58,691 (the 2.0 netlist), 63,578, 68,808"

Every scan chain shifts in every configuration. The 2.0 hold buffers are
1,308 at the tap capture, 4 on memory inputs and 3,384 elsewhere, and those
of 2.1 are 1,214, 125 and 3,018.

Figures of releases 2.2 to 2.4
------------------------------

The two 2.2 columns come from the record runs of release 2.2, the
spare-cell layout's at 60977ad and the metal-only change's at 93221cc
(runs/18_spares_and_metal_change.rst), the 2.3 column from the record
run at e9d0588 (runs/20_memory_clock_gating.rst), and the 2.4 column from
the record run at eaf42ca (runs/22_base_revision.rst). All four were given
again by their release runs. Power and IR drop rest on the memories'
typical views and are estimates.

.. csv-table::
   :header: "Figure", "Target (limit)", "2.2 spare-cell layout", "2.2 metal-only change", "2.3 low-power revision", "2.4 base revision"
   :widths: 16 18 16 16 16 18

   "core clock period", "833.3 ps", "833.3 ps", "833.3 ps", "833.3 ps", "833.3 ps"
   "setup slack, slow corner, both modes", "no violation, 28 ps uncertainty, 5 % OCV", "+27.3 ps", "+26.9 ps", "+33.0 ps", "+24.5 ps"
   "hold slack, fast corner, both modes", "no violation, 8 ps uncertainty", "+5.8 ps", "+5.8 ps", "+3.9 ps", "+1.5 ps"
   "tap input slack", "no violation with 65 % of the period outside the block", "+65.2 ps", "+62.5 ps", "+61.0 ps", "+24.5 ps"
   "over-limit output slack", "no violation with 65 % of the period outside the block", "+79.2 ps", "+67.2 ps", "+69.0 ps", "+103.1 ps"
   "port skew (port registers from the mean clock arrival)", "41.7 ps", "6.3 ps", "6.4 ps", "12.8 ps", "15.5 ps"
   "utilization (scan netlist and macros)", "55 % narrow, 51 % base", "55.26 % (spares add 0.61 points of placed area)", "as the spare-cell layout", "55.57 % (with spares)", "51.53 %, 52.10 % with spares (outline judged on the freeze netlist, 50.91 %)"
   "cells, final layout", "at most 100,000", "70,123", "70,123 (no cell added)", "70,236 (1,195 spares)", "70,285 (1,220 spares)"
   "SLVT share", "at most 25 %", "7.7 %", "7.7 %", "7.9 %", "8.4 %"
   "power, workload run, typical corner", "estimate; 2.3 and 2.4: at most 75.0 mW", "108.2 mW", "108.2 mW", "56.2 mW", "56.6 mW"
   "static IR drop, VDD and VSS", "3 % per rail", "0.94 %, 1.04 %", "0.94 %, 1.04 %", "0.31 %, 0.35 %", "0.37 %, 0.45 %"
   "clock tree slew, worst pin, slow corner", "75 ps on every clock tree pin", "53.7 ps", "53.7 ps", "61.5 ps", "55.9 ps"
   "clock pin slew at the registers, typical corner", "60 ps", "35.2 ps", "34.6 ps", "37.1 ps", "40.0 ps"
   "scan chains", "16, lengths within 5 %", "774 to 776", "774 to 776", "779 to 781", "779 to 782"

Figures of release 2.6
----------------------

The four layouts of release 2.6, which release 2.7 replaces, from the
release run of ``make signoff`` at fe5da49 (runs/26_axi_ready_repair.rst,
section Release run): the slacks, port skew, cells, power, IR drop and the
clock pin slew at the registers from the sign-off command's reports, the
utilization, SLVT share, clock tree slew and chains from the own checks, and
the model rows from ``make handoff-check``. Power and IR drop rest on the
memories' typical views and are estimates.

.. csv-table::
   :header: "Figure", "Target (limit)", "1.1 base", "1.1 narrow", "2.4 base", "2.3 narrow"
   :widths: 18 22 15 15 15 15

   "core clock period", "943.4 ps; 833.3 ps for the speed grade", "943.4 ps", "943.4 ps", "833.3 ps", "833.3 ps"
   "setup slack, slow corner, both modes", "no violation, 28 ps uncertainty, 5 % OCV", "+28.2 ps", "+45.7 ps", "+22.6 ps", "+32.8 ps"
   "hold slack, fast corner, both modes", "no violation, 8 ps uncertainty", "+5.5 ps", "+3.5 ps", "+1.6 ps", "+4.5 ps"
   "tap input slack", "no violation with 65 % of the period outside the block", "+40.5 ps", "+45.7 ps", "+22.6 ps", "+59.7 ps"
   "over-limit output slack", "no violation with 65 % of the period outside the block", "+142.8 ps", "+136.2 ps", "+105.5 ps", "+69.5 ps"
   "port skew (port registers from the mean clock arrival)", "5 % of the period (47.2 ps, 41.7 ps)", "6.2 ps", "8.3 ps", "15.8 ps", "12.2 ps"
   "utilization (scan netlist and macros)", "51 % base, 55 % narrow", "51.04 %", "55.05 %", "51.48 %, 52.06 % with spares (outline judged on the freeze netlist, 50.91 %)", "55.52 %"
   "cells, final layout", "at most 100,000", "68,928", "68,164", "70,296 (1,220 spares)", "70,247 (1,195 spares)"
   "SLVT share", "at most 25 %", "1.7 %", "1.1 %", "8.4 %", "7.9 %"
   "power, workload run, typical corner", "estimate; 2.3 and 2.4: at most 75.0 mW", "98.0 mW", "99.3 mW", "56.6 mW", "56.2 mW"
   "static IR drop, VDD and VSS", "3 % per rail", "0.98 %, 0.97 %", "0.85 %, 0.97 %", "0.37 %, 0.45 %", "0.31 %, 0.35 %"
   "clock tree slew, worst pin", "75 ps on every clock tree pin", "57.9 ps", "56.1 ps", "55.9 ps", "63.1 ps"
   "clock pin slew at the registers, typical corner", "60 ps", "31.0 ps", "33.3 ps", "40.0 ps", "37.1 ps"
   "scan chains", "16, lengths within 5 %", "759 to 775", "762 to 780", "779 to 783", "779 to 782"
   "timing model against flat, worst port", "within 5 ps each way", "3.1 ps optimistic, 2.4 ps pessimistic", "2.6 ps optimistic, 2.2 ps pessimistic", "3.2 ps optimistic, 2.6 ps pessimistic", "3.1 ps optimistic, 2.3 ps pessimistic"
