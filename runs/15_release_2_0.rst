Release 2.0
===========

Release 2.0 is commit 6917083, the 1.2 GHz speed grade of release 1.1 in
the base outline (doc/specification.rst, section Speed grade (release
2.0)). Its trial and the attempts that led to its flow are in
runs/14_speed_grade.rst. This record gives its sign-off figures against
the 1.1 base revision, the record run and the release run.

Against release 1.1
-------------------

The 1.1 figures are those of the 1.1 base revision in the release run of
runs/13_release_1_1.rst, the 2.0 figures those of the record run below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 base (943.4 ps)
     - 2.0 (833.3 ps)
   * - setup, slow corner, worst of both modes
     - +28.2 ps, bank loop into the memory's write data
     - +33.2 ps, ``tap_valid_i[1]`` into its capture clock gate
   * - hold, fast corner, worst of both modes
     - +5.5 ps
     - +5.8 ps
   * - tap input path
     - +42.6 ps, two hold buffers on the port net
     - +33.2 ps, no hold buffer
   * - over-limit output path
     - +140.7 ps
     - +99.2 ps
   * - port registers from the mean clock arrival (limit 5 % of the period)
     - 6.2 ps
     - 14.7 ps
   * - clock tree slew, slow corner, worst pin (limit 75 ps)
     - 57.9 ps
     - 57.6 ps
   * - clock pin slew at the registers, typical corner (limit 60 ps)
     - 31.0 ps
     - 29.7 ps
   * - cells: synthesized, final
     - 58,283, 68,917
     - 58,691, 68,866
   * - SLVT share
     - 1.7 %
     - 7.0 %
   * - power, typical corner, workload run
     - 98.0 mW (memories 74.6 mW)
     - 108.9 mW (memories 81.4 mW)
   * - energy of the workload run
     - 674 nJ in 6,879 ns
     - 664 nJ in 6,100 ns
   * - static IR drop, VDD and VSS
     - 0.98 % and 0.97 %
     - 1.09 % and 1.06 %
   * - wire length
     - 464,425 um
     - 492,477 um
   * - scan chains
     - 758 to 775
     - 758 to 778, 2 lockup latches
   * - coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Power rises with the clock: the workload run takes the same records in
11 % less time, so the energy is about the same. The higher SLVT share comes
from synthesis and repair at the shorter period, within the 25 % limit.
The memory clock pins take their edge 72 to 143 ps before the mean register
arrival at the slow corner (runs/14), which the port skew does not count,
since no port path starts or ends at a memory. The surviving mutant is the
one of release 1.1, the record sums memory's clock inverted, which no test
at the ports can see (doc/specification.rst, section Known weaknesses).

Record run
----------

``make fast-signoff SIGNOFF_FLAGS=--record`` ran at commit adbb8b8 on the
layout of run v3 of runs/14 and wrote the 15 figures of bwm-fast to
runs/signoff.csv (commit 3bbbfd3)::

   SIGNOFF PASS bwm-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pin comparison PASS: 764 pins, 0 of 5 rules broken

In the same run the own checks passed on the final layout: 16 chains of 758
to 778 flip-flops with 2 lockup latches, every chain shifting; the
four-state reset; SLVT 7.0 % of 68,866 cells; the clock tree slew at three
corners in both modes (14,242 pins, worst 57.6 ps at the slow corner); the
floorplan check (51.24 % of the core for the netlist and macros); and the
own equivalence of the final netlist with the speed grade's RTL
(EQUIVALENT). The DRC check passed on the sign-off run's windows and on
seeds 2 and 3, 130 of the 276 windows together. The pin comparison is
against the 1.1 base layout, every pin shape, supply pins included. The run
took 31 minutes.

CI
--

``make fast-ci`` passed on the tree of commit 3bbbfd3, with the layout stages already built, in 8 minutes 46
seconds: lock, design, bench, coverage and mutants of the speed grade, then
placement, the placement check, the equivalence of the placed netlist, the
early constraint check and the floorplan check.

Release run
-----------

``make signoff`` ran once at commit 6917083 in a clean checkout with an
empty build folder and the Makefile's thread counts (8 for the layout
stages, 7 for each sign-off run, 3 for each further DRC draw beside it). It
rebuilt both 1.0 revisions, ran the 1.1 ECO on each, built the speed grade
in its patched copy, and signed off all five configurations with the
release bars and the record comparison. It ended with exit status 0 after
2 hours 30 minutes (9,024 s), with CI running beside it at the lowest
priority::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   pin comparison PASS: 764 pins, 0 of 5 rules broken
   SIGNOFF PASS bwm-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken

The record check passed 17 of 17 items in every configuration. The final
DEFs of the four 1.0 and 1.1 layouts are those of releases 1.0 and 1.1 file
for file, and that of the speed grade is the record run's. The own checks
passed on all five final layouts, with the speed grade's figures of the
record run: 16 chains of 758 to 778 flip-flops, every chain shifting, the
four-state reset, SLVT 7.0 %, the clock tree slew (worst 57.6 ps), the
floorplan check and the equivalence of the final netlist with its RTL
(EQUIVALENT). The DRC draws took the same 130 windows. The last pin
comparison is the speed grade against the 1.1 base layout, every pin shape.

The sign-off excerpts of all five configurations in ``runs/signoff/`` now
come from this run. The clock tree slew tables, DRC draws and pin
comparisons of releases 1.0 and 1.1 there keep the headers of their own
release runs, since this run gave them again line for line.

CI ran at commit 6917083 from a clean checkout with an empty HOME, at the
lowest priority beside the release run, and passed in 34 minutes.

Not checked
-----------

DRC is judged on sampled windows, 130 of 276 for the speed grade. The
memories' timing views are typical only, so every figure on their pins,
their power and the IR drop are estimates, as in releases 1.0 and 1.1. The
speed grade's hand-off views were written but not read back into a timing
run at the top level.
