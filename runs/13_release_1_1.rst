Release 1.1
===========

Release 1.1 is commit 41508a0. It adds the over-limit interrupt
(doc/interface.rst, section Over-limit interrupt) to both revisions of
release 1.0 as an ECO on their routed layouts, and signs off all four
configurations in one ``make signoff`` from a clean checkout. This record
gives what the ECO did and where, the frozen figures, the figures against
1.0, the record run, the release run and every trial that failed.

The change
----------

The 1.0 RTL and scripts are unchanged, and ``make`` rebuilds both 1.0
layouts from them. The RTL, model, bench and case changes are patches in
eco/, which ``make eco-source`` applies to a copy in ``build/eco/src``.
The ECO script (eco/over_limit_irq.tcl) reads each revision's routed 1.0
database and finds every object by name or by tracing nets. It places the
new logic by the data flow (doc/specification.rst, section Over-limit
interrupt (release 1.1)):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Base
     - Narrow
   * - anchor of the new registers (mean of ``irq_status_q`` and
       ``irq_enable_q``)
     - (189.4, 47.6) um
     - (182.4, 47.5) um
   * - anchor of the address decode (between that and the request
       registers)
     - (186.8, 63.0) um
     - (182.1, 71.1) um
   * - cells of the change, with branch buffers beside the over-limit
       registers
     - 195, 4 branch buffers
     - 196, 6 branch buffers
   * - largest move in legalization
     - 11.7 um
     - 23.7 um
   * - 1.0 nets touched
     - 75
     - 77
   * - repair buffers (hold and slew of the new paths)
     - 93
     - 80
   * - chains before and after
     - 758 to 775, then 758 to 775 (8 chains took the 32 flip-flops)
     - 754 to 779, then 762 to 779 (9 chains took them)
   * - routing after the ECO
     - 0 violations
     - 0 violations

Each new cell is pulled to the mean of the pins that it joins, taking the
nearest pin of a 1.0 net, and then legalized into free sites while every
1.0 cell is locked. Repair works on the new logic alone: every 1.0 cell and
every 1.0 net that the change does not touch is marked don't-touch. The
touched nets lose their wires and are routed again with the new ones.

Frozen figures
--------------

The sign-off configuration signoff/bwm-eco.toml starts from each
revision's 1.0 ``final.def`` and keeps the ports, pin shapes, pin order,
outline, placement and clock tree. The new registers, their clock gates and
the gates' buffers are listed as additions to the clock tree. The netlist,
its logic and the base layers change, so they are not kept.

.. list-table:: Figures of the frozen check, release run
   :header-rows: 1

   * - Figure
     - Bound
     - Base
     - Narrow
   * - cells added
     - 600
     - 288
     - 276
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 1,000
     - 389
     - 405

Against release 1.0
-------------------

The 1.0 figures are those of the release 1.0 run (runs/12_release.rst),
the 1.1 figures those of the release run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Narrow 1.0
     - Narrow 1.1
   * - setup, slow corner
     - +28.2 ps
     - +28.2 ps
     - +45.7 ps
     - +44.7 ps
   * - hold, fast corner
     - +5.7 ps
     - +5.5 ps
     - +3.4 ps
     - +3.4 ps
   * - tap input, slow corner
     - +42.5 ps
     - +42.6 ps
     - +45.7 ps
     - +44.7 ps
   * - over-limit output, slow corner
     - +144.2 ps
     - +140.7 ps
     - +140.5 ps
     - +137.2 ps
   * - final cells
     - 68,629
     - 68,917
     - 67,877
     - 68,153
   * - chain lengths
     - 758 to 775
     - 758 to 775
     - 754 to 779
     - 762 to 779
   * - power, workload, typical corner
     - 98.0 mW
     - 98.0 mW
     - 99.3 mW
     - 99.3 mW
   * - static IR drop, worst rail
     - 0.98 %
     - 0.98 %
     - 0.97 %
     - 0.97 %
   * - clock tree slew, worst pin, slow corner
     - 57.9 ps
     - 57.9 ps
     - 56.1 ps
     - 56.1 ps
   * - clock pin slew, typical corner
     - 31.0 ps
     - 31.0 ps
     - 24.1 ps
     - 33.3 ps
   * - wire length
     - 461,575 um
     - 464,425 um
     - 470,643 um
     - 473,875 um

The worst setup path of each revision is the one of 1.0. The narrow one
is a tap input, which lost 1.0 ps because the port budgets count from the
mean clock arrival at the registers, and the 32 new registers behind their
gates moved that mean. The worst hold path of the base revision moved to a
scan link (``u_regs.cfg_valid_o`` to the
``SI`` pin of ``u_records.gen_monitor[12].slot_q[3]``), whose capturing
clock passes the leaf that the new clock gates joined. The over-limit pin
paths lost 3.5 ps and 3.3 ps to the branch buffers and reroutes. In the
narrow revision the slowest register clock pin at the typical corner is
now a new status register (33.3 ps against 60 ps), behind its gate's
buffer, since the 16 registers spread further there.

Record run
----------

The figures of both 1.1 configurations were recorded at commit 3efc40c,
with ``make eco-signoff-variant VARIANT=<v> SIGNOFF_FLAGS=--record`` for
each revision, side by side, on the 1.0 layouts of the release 1.0 flow.
Both signed off::

   SIGNOFF PASS bwm-base-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bwm-narrow-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Commit 4b62f83 added their rows to runs/signoff.csv. The 1.0 rows stand,
since the 1.0 layouts are rebuilt unchanged. After the record the bench
patch gained the tests of the further mutant draws (commit ee25eab), which
leave the recorded bench figures as they were (7,287 cycles, 8 records a
cycle). Gate-level simulation of every run on both ECO netlists passed
with that bench before the release run (24 of 24 items each).

Release run
-----------

``make signoff`` ran once at commit 41508a0 in a clean checkout with an empty
build folder and the Makefile's thread counts (8 for the layout stages, 7
for each sign-off run, 3 for each further DRC draw beside it). It rebuilt
both 1.0 revisions from the RTL, signed them off, compared their pins, then
applied the patches, synthesized the patched RTL, ran the ECO on each
routed 1.0 layout and signed off both 1.1 revisions, all with the release
bars and the record comparison. It ended with exit status 0 after
2 hours 10 minutes (7,772 s)::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   pin comparison PASS: 764 pins, 0 of 5 rules broken

The four pin comparisons are, in order, the two 1.0 revisions, base 1.0
against base 1.1 and narrow 1.0 against narrow 1.1 (every pin shape), and
the two 1.1 revisions. The record check passed 17 of 17 items in each
configuration. The rebuilt 1.0 layouts are those of release 1.0, file for
file (same final DEF). Excerpts of all four runs are in
``runs/signoff/``: the check lines and verdict, the worst setup path of
each mode at the slow corner, the worst hold paths at the fast corner, the
worst tap input and over-limit output paths, the drop of each rail and the
power (scripts/signoff_excerpts.py and scripts/port_paths.tcl), the clock
tree slew tables, the DRC draws and the pin comparisons. The 1.0 excerpts
there now come from this run, with the figures of runs/12_release.rst.

.. list-table:: Own checks on the 1.1 layouts, release run
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Base 1.1
     - Narrow 1.1
   * - scan chains and shift
     - PASS, 16 chains of 758 to 775 flip-flops, 2 lockup latches, every
       chain shifts
     - PASS, 16 chains of 762 to 779 flip-flops, every chain shifts
   * - four-state reset (patched RTL)
     - PASS, no unknown control output in 819 core cycles
     - PASS, the same
   * - SLVT share
     - PASS, 1.7 % of 68,917 cells
     - PASS, 1.1 % of 68,153 cells
   * - clock tree slew, 3 corners, 2 modes
     - PASS, 14,026 pins, worst 57.9 ps (slow)
     - PASS, 14,708 pins, worst 56.1 ps (slow)
   * - floorplan check
     - PASS, 51.06 % of the core for the patched netlist and macros
     - PASS, 55.07 %
   * - equivalence of the final netlist with the patched RTL (own step)
     - EQUIVALENT
     - EQUIVALENT
   * - pins against the 1.0 layout, every shape
     - PASS, 764 pins, 0 of 5 rules broken
     - PASS, 764 pins, 0 of 5 rules broken
   * - pins of the two 1.1 revisions
     - PASS: 729 north, south and west pins in place, 33 east pins moved
       by -16.308 um in their order
     -

DRC draws
~~~~~~~~~

Beside each 1.1 sign-off run the drc check ran on seeds 2 and 3, as for
1.0. Every draw passed with no violation. Together the three draws covered
126 of the base die's 276 windows and 120 of the narrow die's 264. The base
draws took the same windows as in 1.0, and the narrow sign-off run's draw
took one window other than in 1.0. The new cells lie in 12 windows of the
base die and 13 of the narrow die. The draws took 8 and 7 of those
windows, which hold 254 of the 288 new cells (base) and 264 of the 276
(narrow). The other new cells, and the columns east of x = 208.5 um (base)
and x = 202.5 um (narrow), were not judged. The window lists and maps are
in ``runs/signoff/bwm-base-eco_drc_draws.txt`` and
``runs/signoff/bwm-narrow-eco_drc_draws.txt``.

Layout pictures
~~~~~~~~~~~~~~~

``runs/eco_final.png`` and ``runs/eco_narrow_final.png`` are the release
run's pictures of the two 1.1 layouts (``build/bwm-<v>-eco/reports/final.png``),
reduced with ``convert -resize 700x -colors 64``. At this scale they look
like the 1.0 pictures, since the change is 0.4% of the cells.

Trials that failed
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Outcome and fix
   * - first ECO runs
     - the script stopped twice: a Tcl array named like a scalar of the
       flow (``clock``), and a net without wires at the wire removal. Both
       were mended in the script.
   * - first ``make eco-layout``
     - the equivalence recipe of the final netlist had gone into the
       tool include that the synthesis stamp reads, so the stamp changed
       and synthesis of 1.0 began again. The run was stopped within a
       minute, the recipe moved to an include of its own (tools/eco.mk),
       and the 1.0 stamps were written back from their unchanged inputs.
   * - first sign-off of the base ECO
     - ``frozen`` failed: 19 1.0 cells had moved by one or more sites,
       because repair legalized its buffers while the 1.0 cells were
       placed but not locked; the new registers and gates showed as
       36 clock tree changes; ``FILLER_*`` under except matched nothing.
       Every 1.0 cell is now locked for the whole ECO, the new clock tree
       cells are listed under except, and the filler entry is gone. The
       ``equiv`` and ``size`` checks could not run because the
       configuration named the wrong synthesis folder, and the 1.0 bench
       failed on the 1.1 ``BLOCK_ID``, as it should before the bench patch.
   * - second sign-off of the base ECO
     - SIGNOFF FAIL on ``record`` alone, before any record. Its over-limit
       pin path had lost 17.8 ps (+144.2 to +126.4 ps on bit 15), because
       the script had joined the flip-flop's own output net. The script
       now takes each bit off the pin path, from a 1.0 branch or a new
       buffer beside the flip-flop.
   * - floorplan check on the narrow ECO layout
     - its chain trace stopped at an inverter that routed repair had put on
       chain 0 of the 1.0 narrow layout, and at wire coordinates that it
       read as pins. The chain check already followed the chain. The
       floorplan check now reads routed DEF files and follows inverters.
   * - mutant draws of seeds 2 and 3 on the 1.1 bench
     - 22 and 26 of 30 caught (the default draw caught 29). The bench now
       kills all but the three that no test at the ports can see
       (doc/specification.rst, section Known weaknesses): 29 of 30 (seed 2)
       and 28 of 30 (seed 3).

Not checked
-----------

DRC is judged on sampled windows, as in release 1.0. The draws took the windows that hold 254 of the 288 new cells in the base revision and 264 of the 276 in the narrow one (section DRC draws). The
Liberty views of the memories are typical only, so every figure on their
paths, and the macro power and IR drop, are estimates.
