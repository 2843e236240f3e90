Hand-off views of the delivered layouts (release 2.5)
=====================================================

Release 2.5 re-issues the views of the four layouts that a quadrant can
take: 1.1 base (``bwm-base-eco``) and 1.1 narrow (``bwm-narrow-eco``) at
943.4 ps, 2.4 (``bwm-fast-lowpower``) and 2.3 (``bwm-fast-narrow-lowpower``)
at 833.3 ps. No RTL, netlist or layout changed. The runs below were made on
the working tree between commits 51282f7 and the release commit, on the
final layouts of the 2.4 session, whose final DEFs equal the digests in
runs/release_layouts.sha256 (the 2.4 digest was added from its record run).
The views are described in doc/integration.rst, section Hand-off views.

Views
-----

``make views`` runs, for each layout, a router session for each mode and
corner that reads the constraints as sign-off does and writes them out
resolved with their reference arrivals and input transitions, then a
session for each mode and corner that writes the model from those
constraints less their driving cells, with every input's transition in
their place, and one session for the abstract and the netlist.
``handoff/finish_views.py`` then writes the headers, cuts the abstract's
obstructions on M1 to M7 back from the pins, sets ``USE CLOCK`` on the
clock ports and writes the digests. A session took 8 to 10 s and at most
0.84 GB. The four layouts took 4 min 45 s at ``-j 2`` with two threads a
session.

The GDS was written with time stamps until now. ``flow/gds.py`` now writes
none (its header dates read zero), so every layout's GDS was merged again.
The DEFs are untouched.

Two builds
----------

Before the views were first committed, the 2.4 views were built twice at
51282f7, the second time with the GDS merged again, and compared byte for
byte::

   double build of bwm-fast-lowpower views at 51282f7: GDS identical, 24 files compared, 0 differ, same file list

A model session at two and at four threads also wrote the same model.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Layout
     - 6 models
     - 6 SDC
     - abstract
     - folder
   * - ``bwm-base-eco``
     - 11.0 MB
     - 2.4 MB
     - 0.15 MB
     - 13.9 MB
   * - ``bwm-narrow-eco``
     - 11.0 MB
     - 2.4 MB
     - 0.15 MB
     - 13.8 MB
   * - ``bwm-fast-lowpower``
     - 11.0 MB
     - 2.4 MB
     - 0.15 MB
     - 13.9 MB
   * - ``bwm-fast-narrow-lowpower``
     - 11.1 MB
     - 2.5 MB
     - 0.15 MB
     - 14.1 MB

The four folders hold 55.7 MB. A trial of sign-off's rebuilt check on a
model and a copy with one table value moved showed how it reads each kind.
A plain model is compared entry by entry, within the Liberty tolerance::

   fail build/lead/s26/rb/committed/big.lib: 1 entries differ from build/lead/s26/rb/built/big.lib: bwm/clk_axi_i/timing/rise_constraint/values (92.27 against 89.27)

A gzipped one is compared byte for byte, so a 0.3 ps move fails it as well::

   fail build/lead/s26/rb/committed/m.lib.gz: differs from build/lead/s26/rb/built/m.lib.gz

No view is compressed, because the models would lose the tolerance and the
top level reads SDC uncompressed. Git stores the folders compressed.

Sign-off's reference registers
------------------------------

The stand-alone SDC holds the reference registers that the constraints
chose on the hand-off parasitics in the router. Sign-off's own read of the
2.4 layout, on its own extraction, chose other registers. Their arrivals in
the hand-off session are within 1.4 ps of the shipped ones:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Corner
     - Clock
     - shipped register, early / late
     - sign-off's register, early / late
   * - slow
     - clk_core
     - 244.3 / 287.9 ps
     - 244.9 / 287.8 ps
   * - slow
     - clk_axi
     - 211.5 / 247.6 ps
     - 211.6 / 248.9 ps
   * - fast
     - clk_core
     - 154.3 / 181.9 ps
     - 155.4 / 181.0 ps
   * - fast
     - clk_axi
     - 125.7 / 146.0 ps
     - 125.9 / 145.3 ps

First runs of the checks
------------------------

``make handoff-check`` times each model against the flat block and compares
each abstract with its layout (doc/integration.rst, sections Model against
flat and Port budgets at the block's pins). Its first runs changed the
following.

- The first views stated that every arc carries the block's derates. The
  check showed that only the setup and hold arcs do: with no derate on the
  model, outputs were up to 21.0 ps optimistic on setup and 20.3 ps on hold.
  With ``-cell_delay -early 0.95 -late 1.05`` on the model cell, every port
  is within 3.2 ps. The model header now states the rule, and the views were
  re-issued at 504cc66 (review AB1).
- Read with ``read_spef -path u_bwm``, the router warned that 673 loads of
  662 nets were not joined (STA-3192) and left out the port nets'
  resistance. The flat shell came out up to 6.9 ps early on clock-to-output
  and 6.5 ps short on the ``clk_axi_i`` insertion. The check now reads a
  copy of the SPEF renamed into the shell's names, and the shell then gives
  the results of the block timed alone (review AB7).
- Three corners in one session with ``define_scene`` took 10.6 s and 2.4 GB,
  but the port slacks, arrivals and capacitances came back as the worst over
  the corners, and the router dropped the common-path credit of the output
  budgets (``over_limit_o[0]`` setup 83.48 ps against 94.24 ps with one
  corner). The reference arrivals differ by corner, so each corner has a
  session of its own. One layout took 1 min 51 s in 26 sessions and 652 MB
  at most.
- The numeric budgets match the stand-alone SDC only without the
  common-path credit that the router gives an output against its reference
  register (19.5 to 41.4 ps). With that credit left out, 759 of 759 ports
  agree within 0.01 ps on every layout, mode and corner. The sign-off timer
  counts an output's capture from the reference register's late arrival for
  setup and its early arrival for hold, which the 2.4 over-limit paths show
  (``over_limit_o[10]`` setup captured at 287.9 ps, the late arrival, and
  ``over_limit_o[7]`` hold at 156.0 ps, the early one). The top level sees
  22 to 51 ps less over-limit margin than sign-off reports (review AB6).
- The older abstracts in each layout's ``handoff/`` folder fail the
  abstract check: the clock ports have ``USE SIGNAL``, and every layer from
  M1 to M7 has holes (on ``bwm-base-eco``, 1,522 um2 on M1 and 13,943 um2
  on M7). The new abstracts pass 7 of 7 rules on all four layouts.

Final figures of the check, on the views committed at 504cc66:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layout
     - checks passed
     - worst optimism
     - worst pessimism
   * - ``bwm-base-eco``
     - 13,718 of 13,718
     - 3.1 ps
     - 2.4 ps
   * - ``bwm-narrow-eco``
     - 13,718 of 13,718
     - 2.6 ps
     - 2.2 ps
   * - ``bwm-fast-lowpower``
     - 13,718 of 13,718
     - 3.2 ps
     - 2.4 ps
   * - ``bwm-fast-narrow-lowpower``
     - 13,718 of 13,718
     - 3.1 ps
     - 2.2 ps

Each layout also has 742 items counted as not checked, the 106 ports of
each mode and corner that the model cannot time as the flat run does. The
four layouts took 7 min 47 s, the bad inputs of all four 2 min 53 s, and the
checks' own small inputs 11 s.

.. code-block:: text

   handoff-check: bwm-fast-lowpower every check: 13718 checked, 13718 passed, 0 failed, 742 not checked PASS
   handoff-check: abstract bwm-fast-lowpower PASS (7 of 7 rules passed, 0 findings)
   handoff-check: bad input arc 20 ps later: 1 new failures, setup pessimistic by 21.3; hold optimistic by 19.4; c2o_max pessimistic by 21.3; c2o_min optimistic by 19.4: 1 checked, 1 passed, 0 failed, 0 not checked PASS
   handoff-check: bad input stand-alone SDC without driving cells: 1241 new failures, setup differs by 18.515: 1 checked, 1 passed, 0 failed, 0 not checked PASS
   abstract-bad: bwm-fast-lowpower-moved-pin failed the pins rule as it should
   abstract-bad: bwm-fast-lowpower-obs-gap failed the obstructions rule as it should

Sign-off
--------

With the views committed, sign-off's rebuilt check passed 20 of 20 items on
each of the four configurations (``--only rebuilt``). Before the rebuilt
entries were added, both 1.1 configurations were signed off in full with the
release bars on this machine, to see that their record and release bars
still hold under the current command::

   SIGNOFF PASS bwm-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bwm-narrow-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``tool:`` row ``drc-undrawn-windows`` was tried again. The drc check of
the 1.1 base run still notes that the deck ran on 56 of the die's 276
windows, so the row stays and the DRC stand-in still covers the rest. The
new row ``handoff-views`` states that the command judges no block model or
abstract against its layout.

Schedule of the release run
---------------------------

``make signoff`` at the pinned thread counts:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Work
     - Beside it
   * - 1
     - every earlier layout rebuilt, the four delivered ones to GDS, each
       final DEF against its release digest (10 digests)
     -
   * - 2
     - ``make -j 2 views``
     -
   * - 3
     - 1.1 base and 2.4, each with its own checks, the sign-off command
       with the release bars at 5 jobs, two DRC draws at 2 jobs and then its
       DRC stand-in at 3 jobs
     - ``make handoff-check`` on all four layouts
   * - 4
     - 1.1 narrow and 2.3, as in step 3
     - ``make handoff-check-bad`` on all four layouts
   * - 5
     - the DRC stand-in's bad input on 2.4
     -

Step 1 took 18 minutes in the 2.4 release run, and each configuration's
step about 45 to 60 minutes, so the run is expected to take about two and a
half hours of its four.

Not checked
-----------

- The three raw resets: the model makes their one-period bound a setup arc
  against the synchronizer's clock, 122 to 238 ps more optimistic. The top
  level must keep the bound itself.
- The unread inputs, ``scan_en_i`` and the tied response bits, which have no
  path in either run.
- Clock transition limits, pulse width and period arcs, the falling-edge
  tree arcs and slack at the clock ports are not compared.
- The abstract check passes obstructions that cover a pin (it reports how
  many do, 0 on the new abstracts), and nothing checks a clearance between
  an obstruction and a pin; the new obstructions end at the pin edges.
- The bad arcs move the early and the late group of an arc together.
