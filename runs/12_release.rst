Release 1.0
===========

Release 1.0 is commit 3c7b4c5, at which a single ``make signoff`` from a
clean checkout signed off both revisions. This record gives what changed for it
against runs/11, the trials behind the clock tree stage, the run that
recorded the figures, and the release run itself.

Changes for the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - locked base outline
     - signoff/bwm-base.outline.toml is the locked file, with the die area
       goal of 25,800 to 26,400 um2 beside the core and die dimensions
       (commit 5698eb4). The base die is 26,087.8 um2.
   * - clock transition limit
     - 75 ps at every pin of the clock trees, every corner, both modes
       (``set_max_transition -clock_path``), derived in the specification,
       section Clock transition limit. ``make check-clock-slew`` measures
       it on each final layout in six sessions and fails ``make signoff``
       where a pin is over. Placement and the clock tree stage read the
       constraints less the limit (trials below).
   * - continuous integration
     - ``make ci`` takes the narrow revision through placement too, with
       its placement check, equivalence of the placed netlist, early check
       and floorplan check, and compares the pins of the two placed
       layouts. It passed in 20 minutes at commit d5a94a4, from a clean
       checkout with an empty HOME, run at the lowest priority beside the
       record run, and in 12 minutes at commit 0117ac1 with nothing beside
       it.
   * - DRC draws
     - ``make signoff`` runs the sign-off command's drc check on two more
       seeds beside each revision's sign-off run, and
       scripts/drc_windows.py lists the windows that each run drew.
   * - release bars
     - ``make signoff`` passes ``--release`` to the sign-off command.
   * - cell count
     - the specification's Size section gives the synthesized, placed and
       final counts against the plan's "about 50,000".

Trials for the clock tree stage
-------------------------------

The limit first went into the constraints that every stage reads. Each trial
below started from the same synthesized netlist, which the limit did not
change (identical file), and was judged at global routing or after
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - Base
     - Narrow
   * - limit read by every stage (commit d5b44c4)
     - placement changed after the first timing-driven repair and ended
       with 5 gcells over at its own global route (0 in runs/11); the tree
       builder aimed at 57.8 ps, 28 tree pins were over 75 ps after the
       tree stage and skew rose from 11.9 to 21.1 ps; global routing left 3
       gcell edges over, and the run stopped
     - global routing left 1 gcell edge over, and the run stopped
   * - limit withheld from placement, tree aimed at 32.6 ps with the limit
       given (commit 566e143)
     - placement as in runs/11; 1,014 core clock buffers against 635,
       skew 14.2 ps; no global overflow; SIGNOFF PASS with setup +28.6 ps
       and hold +1.0 ps (``scan_in_i[2]`` in shift mode, fast corner)
     - the tree came 31 ps later (mean 284.7 against 253.8 ps at the slow
       corner), and global routing left 1 gcell edge over
   * - limit withheld from placement and the tree stage (commit f4dfca6)
     - layout identical to runs/11 through every stage report
     - the same

The third is the flow of the release. Its trees are those of runs/11, which
meet the limit at every pin with 17 ps or more to spare, and the later
stages read the limit.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 12a26f9 in a clean
checkout with an empty build folder (``--record`` and ``--release`` do not
go together). Both revisions signed off::

   SIGNOFF PASS bwm-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bwm-narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pin comparison PASS: 764 pins, 0 of 5 rules broken

The figures that it wrote to runs/signoff.csv are byte for byte those of
runs/11, so the committed file stands. The run took 49 minutes for both
revisions. The window list of the narrow revision failed in it, on the
first version of scripts/drc_windows.py, which placed two clips of one draw
on one window; commit ed3084a mended the script, which then listed all
three draws of both revisions.

Release run
-----------

``make signoff`` ran once at commit 3c7b4c5 in a clean checkout with an
empty build folder, with the Makefile's thread counts (8 for the layout
stages, 7 cores for the sign-off run, 3 for each further DRC draw beside
it). It applied the release bars and compared the figures with
runs/signoff.csv. It ended with exit status 0 after 51 minutes::

   SIGNOFF PASS bwm-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pin comparison PASS: 764 pins, 0 of 5 rules broken

Its figures are those of the record run, and of runs/11, to the last digit;
the ``record`` check passed 17 of 17 items in each revision. Excerpts of both
runs are in ``runs/signoff/``: the check lines and verdict, the worst setup
path at the slow corner, the worst hold paths at the fast corner in both
modes, the drop of each rail, the power, the clock tree slew tables, the DRC
draws and the pin comparison (written by scripts/signoff_excerpts.py,
checks/clock_tree_slew.py, scripts/drc_windows.py and
scripts/pin_compare.py from the run's folders).

.. list-table:: Own checks on the final layouts, release run
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Base
     - Narrow
   * - scan chains and shift
     - PASS, 16 chains of 758 to 775 flip-flops, 2 lockup latches, every
       chain shifts
     - PASS, 16 chains of 754 to 779 flip-flops, every chain shifts
   * - four-state reset
     - PASS, no unknown control output in 819 core cycles
     - PASS, the same
   * - SLVT share
     - PASS, 1.7 % of 68,629 cells
     - PASS, 1.1 % of 67,877 cells
   * - clock tree slew, 3 corners, 2 modes
     - PASS, 13,986 pins, worst 57.9 ps (slow)
     - PASS, 14,668 pins, worst 56.1 ps (slow)
   * - floorplan check
     - PASS, 50.91 % of the core
     - PASS, 54.90 % of the core
   * - pin comparison
     - PASS: 729 north, south and west pins in place, 33 east pins moved
       by -16.308 um in their order
     -

DRC draws
~~~~~~~~~

Beside each revision's sign-off run, the drc check ran on the same GDS with
seeds 2 and 3. Every draw passed with no violation; each ran the kit's deck
on a fifth of the die's windows and, as the sign-off command does for ASAP7,
set aside the markers of rules that stock blocks break too (55,000 to
60,000 in 13 or 14 such rules per draw).

.. list-table::
   :header-rows: 1

   * - Draw
     - Base (276 windows of 9.93 x 9.52 um)
     - Narrow (264 windows of 9.64 x 9.52 um)
   * - sign-off run
     - pass, 56 windows
     - pass, 53 windows
   * - seed 2
     - pass, 56 windows
     - pass, 53 windows
   * - seed 3
     - pass, 56 windows
     - pass, 53 windows
   * - together
     - 126 windows
     - 120 windows

The windows of each draw, by column and row, and a map of the die are in
``runs/signoff/bwm-base_drc_draws.txt`` and
``runs/signoff/bwm-narrow_drc_draws.txt``. No draw took the two easternmost
columns of the base die (east of x = 208.5 um) or the easternmost column of
the narrow die (east of x = 202.5 um). Those columns hold the two record
memories, which have no layout of their own, and the east pins. DRC there
was not judged.

Layout pictures
~~~~~~~~~~~~~~~

``runs/final.png`` and ``runs/narrow_final.png`` are the release run's
pictures (``build/bwm-<v>/reports/final.png``), reduced with
``convert -resize 700x -colors 64``.

Before and after, against runs/11
---------------------------------

Only the constraints, the clock tree check and the constraints that
placement and the tree stage read changed; the layouts did not.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - runs/11 (25ef82e, bbd32df)
     - Release 1.0
   * - clock transition limit in the constraints
     - none
     - 75 ps on every clock tree pin, func and shift
   * - the flow's clock check
     - 12,275 register and memory clock pins, typical corner, ``func``,
       60 ps, report only
     - 13,986 (base) and 14,668 (narrow) clock tree pins, three corners,
       both modes, 75 ps, fails ``make signoff``
   * - slowest clock tree pin, slow corner
     - not measured
     - base 57.9 ps (``clkbuf_0__013048_/A``), narrow 56.1 ps
       (``clkbuf_0__013046_/A``), each the first buffer behind a
       capture-row tap's clock gate
   * - slowest clock tree pin, typical and fast corners
     - not measured
     - base 41.4 and 38.0 ps, narrow 42.0 and 38.7 ps (``clk_sys`` tree)
   * - slowest register or memory clock pin, slow, typical, fast
     - typical only: 31.5 ps (base), 24.6 ps (narrow)
     - base 40.6, 31.5, 27.8 ps; narrow 32.5, 24.6, 21.6 ps
   * - cells, setup, hold, power, IR drop
     - base 68,629, +28.2 ps, +5.7 ps, 98.0 mW, 0.98 %; narrow 67,877,
       +45.7 ps, +3.4 ps, 99.3 mW, 0.97 %
     - the same
