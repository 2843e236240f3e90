Release 2.1
===========

Release 2.1 is commit 4fe9001, the 1.2 GHz speed grade of release 2.0 in
the narrow outline of release 1.1 (doc/specification.rst, section Narrow
speed grade (release 2.1)). The attempts that led to its flow are in
runs/16_narrow_speed_grade.rst. This record gives its sign-off figures
against release 2.0 and the 1.1 narrow revision, the fixes that the 2.0
sign-off asked for, the record run and the release run.

Against release 2.0 and 1.1 narrow
----------------------------------

The 2.0 figures are those of runs/15_release_2_0.rst, the 1.1 narrow
figures those of runs/13_release_1_1.rst, and the 2.1 figures those of the
record run below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.1 narrow (943.4 ps)
     - 2.0 (833.3 ps)
     - 2.1 (833.3 ps)
   * - setup, slow corner, worst of both modes
     - +44.7 ps
     - +33.2 ps
     - +24.7 ps
   * - hold, fast corner, worst of both modes
     - +3.4 ps
     - +5.8 ps
     - +6.0 ps
   * - tap input path
     - +44.7 ps
     - +33.2 ps
     - +65.4 ps, three hold buffers on the port net
   * - over-limit output path
     - +137.2 ps
     - +99.2 ps
     - +83.1 ps
   * - port registers from the mean clock arrival (limit 5 % of the period)
     - 8.4 ps
     - 14.7 ps
     - 6.2 ps
   * - mean clock latency, slow corner
     - 247.0 ps
     - 281.4 ps
     - 250.3 ps
   * - clock tree slew, slow corner, worst pin (limit 75 ps)
     - 56.1 ps
     - 57.6 ps
     - 53.7 ps
   * - clock pin slew at the registers, typical corner (limit 60 ps)
     - 33.3 ps
     - 29.7 ps
     - 30.0 ps
   * - utilization of the core, scan netlist and macros
     - 54.90 %
     - 51.24 %
     - 55.26 %
   * - cells: synthesized, placed, final
     - 58,283, 68,153 final
     - 58,691, 63,574, 68,866
     - 58,691, 63,578, 68,808
   * - hold buffers in the final layout: tap capture, memories, the rest
     - not counted
     - 1,308, 4, 3,384 (4,696)
     - 1,214, 125, 3,018 (4,357)
   * - SLVT share
     - 1.1 %
     - 7.0 %
     - 7.8 %
   * - routing reserve of the global route
     - 20 %
     - 15 %, 10 % on M4
     - 20 %
   * - power, typical corner, workload run
     - 99.3 mW
     - 108.9 mW (memories 81.4 mW)
     - 108.0 mW (memories 81.4 mW)
   * - energy of the workload run
     - 683 nJ in 6,875 ns
     - 664 nJ in 6,100 ns
     - 658 nJ in 6,096 ns
   * - static IR drop, VDD and VSS
     - 0.97 %
     - 1.09 % and 1.06 %
     - 0.94 % and 1.04 %
   * - wire length
     - 473,875 um
     - 492,477 um
     - 507,295 um
   * - scan chains
     - 762 to 779
     - 758 to 778
     - 768 to 769, 2 lockup latches
   * - coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
     - 100 %, 100 %
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path of 2.1 is a tap broadcast into a filter's address
compare, not a tap input. The tap inputs gained 32 ps against 2.0: the
capture gates take their clock 67 to 73 ps before the mean at the slow
corner where 2.0 had 94 to 130 ps, and the enables have +66.1 ps against
+33.1 ps (``make capture-timing`` on the final layouts). The narrower core
costs wire (3 % more than 2.0) and setup on the broadcast, while power and
IR drop stay at the 2.0 level. The memories' figures rest on their
typical-only views and are estimates.

The fixes that the 2.0 sign-off asked for
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - 2.0
     - 2.1
     - Result
   * - capture clock gates from the mean, slow corner
     - -130 to -94 ps
     - -73 to -67 ps
     - the gates stand at their fenced flip-flops with one buffer level
       below them; enables +66.1 ps (2.0: +33.1 ps)
   * - hold buffers at the tap capture
     - 1,308
     - 1,214
     - not designed out; the sign-off bound on port registers leaves too
       little room to clock the capture registers early enough (runs/16)
   * - routing reserve
     - 15 %, 10 % on M4
     - 20 % on every layer
     - the configuration bus taken off the tile middles by padding its
       registers; the broadcast's edges stand a track from the reserve

DRC stand-in
------------

The sign-off command's drc check draws 53 to 56 windows of about 10 um a
run, weighted by signal wires, and ``make signoff`` adds draws with seeds 2
and 3. Together they took 120 to 130 windows of each final layout, and in
three releases no draw took the easternmost columns, which hold the record
memories and the east pins. That sampling stands as the project row
``drc-undrawn-windows`` of tb/pending, with a ``tool:`` reason, and
``make drc-standin`` (checks/drc_standin.py) runs the same deck on every
other window. In the release run:

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Layout
     - Windows drawn
     - Windows of the stand-in
     - Result
   * - 1.0 base
     - 126 of 276
     - 150
     - PASS, no judged marker
   * - 1.0 narrow
     - 120 of 264
     - 144
     - PASS, no judged marker
   * - 1.1 base
     - 126 of 276
     - 150
     - PASS, no judged marker
   * - 1.1 narrow
     - 120 of 264
     - 144
     - PASS, no judged marker
   * - 2.0
     - 130 of 276
     - 146
     - PASS, no judged marker
   * - 2.1
     - 123 of 264
     - 141
     - PASS, no judged marker

Every window of the six layouts was thus checked, by a draw or by the
stand-in. The markers of the rules that stock blocks break too (the set
that the stand-in imports from the installed command) are counted and not
judged, as in the check. The bad-input test planted two M2 wires 40 nm
wide and 10 nm apart in an undrawn window of the 2.1 layout's easternmost
column and checked that window::

   drc standin: planted two M2 wires 10 nm apart at (203.471, 15.018) um in window 21,1 of build/checks/fast-narrow/drc_standin/bad/planted.gds
   FAIL  M2.S.1                      1 markers in 1 windows, first at (203.571, 15.063) um in 21,1
   drc standin: FAIL, markers of 1 judged rules in undrawn windows: M2.S.1
   drc standin: the planted M2 spacing error failed as it should, naming M2.S.1

Two wires of the minimum width 18 nm at the same gap passed in an earlier
try, in the stand-in as in the sign-off check, because every M2 spacing
rule of the deck drops markers that touch a wire end shorter than 36 nm. A
layout took 18 to 22 minutes (1,083 to 1,302 s) at four KLayout processes
beside the next configuration's sign-off.

Record run
----------

``make fast-narrow-signoff SIGNOFF_FLAGS=--record`` ran at commit e5a7a21
and wrote the 15 figures of ``bwm-fast-narrow`` into runs/signoff.csv
(commit 27927a8). It gave SIGNOFF PASS with 28 checks, and the own checks,
the equivalence of the final netlist, the floorplan check, the two DRC
draws and both pin comparisons passed. An earlier record run, of the flow
of commit baff5d1, passed the sign-off command too, but failed three own
checks (runs/16, section First sign-off run), so its figures were not
kept.

Release run
-----------

One ``make signoff`` ran from a clean checkout of commit 4fe9001, with an
empty build folder and the Makefile's thread counts, beside a CI run at the
lowest priority. It exited 0 after 3 hours 35 minutes (12,921 s)::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-fast-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (17 of 17 items) in all six. The final DEFs of the
four 1.0 and 1.1 layouts and of 2.0 are byte-identical to those of the
releases, and that of 2.1 to the record run's. All seven pin comparisons
passed (764 pins, 0 of 5 rules broken), among them 2.1 against 1.1 narrow
with every pin shape and 2.1 against 2.0 with the narrow rules. The own
checks, the clock tree slew check and the floorplan check passed on all six
final layouts, and the equivalence of each ECO and speed grade final
netlist with its RTL. The excerpts of this run are in runs/signoff/.

CI from a clean checkout of 4fe9001, with an empty HOME, passed in 29
minutes beside the release run.
