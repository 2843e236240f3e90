Loiblpass-BWM integration notes
===============================

You place one ``bwm`` in each fabric quadrant, four in the SoC. The block is
hardened flat and delivered as a macro with its pins on all four edges. The
snoop taps and the over-limit bits are on the south edge, the AXI4-Lite
port, the interrupt and the system count on the north edge, clocks and
resets on the west edge and scan on the east edge. The ports, their edges
and the registers are given in the interface page (doc/interface.rst), and
the floorplan in the specification (doc/specification.rst, section
Floorplan).

Release 2.7 delivers four layouts, a base and a narrow revision at each of
the two core clocks (section Hand-off views). The base revision has the
full outline. The narrow revision has the same height and its east edge
moved in, to a width of the base width x 51/55. Its north, south and west
pins are at the same positions as in the base revision, and its east pins
keep their order and move with the edge. You can therefore wire the north,
south and west sides once for both.

Clocks
------

Drive ``clk_core_i`` at 943.4 ps and ``clk_axi_i`` at 1886.8 ps, divided by
two from the core clock so that its rising edges fall on each second core
rising edge. The block times the paths between them as synchronous paths of
one core cycle. You must keep the arrival difference between the two clock
pins within 20 ps, in either order, at every corner, and check it in the
top-level timing. ``clk_sys_i`` is the 100 MHz system counter clock and is
asynchronous to both.

In the shift mode each of the three clock ports is driven by the tester at
100 MHz.

Resets
------

Each clock has an active-low reset, which you can assert asynchronously.
The block releases it into its domain through a synchronizer. Hold each
reset low for at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Reset
     - Minimum low time
     - Effect alone
   * - ``reset_core_n_i``
     - 16 ``clk_core`` cycles
     - clears configuration, counts, record pointers and interrupt status.
       While the core is in reset the AXI slave raises no ready and no OKAY
       response, and a transfer that the reset interrupts ends with SLVERR.
       If the pin falls before core edge e, the core registers clear at
       edge e+1 and the readies fall at edge e, or at edge e+1 when e lies
       between two ``clk_axi`` edges.
   * - ``reset_axi_n_i``
     - 8 ``clk_axi`` cycles
     - clears the AXI4-Lite slave and ``irq_o``. Configuration and counts
       are kept.
   * - ``reset_sys_n_i``
     - 4 ``clk_sys`` cycles
     - clears the timestamp source. Nothing else changes.

The core logic leaves reset two edges after the first core edge that sees
``reset_core_n_i`` high, and the over-limit outputs are 0 while it is in
reset. The resets are independent, so you can release them in any order.

Port budgets
------------

The port delays below are the part of the period that you may use outside
the block in the functional mode. They count from the mean arrival of the
clock at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - Delay outside the block
   * - ``tap_*`` inputs
     - ``clk_core``
     - 65% of the period, 613.2 ps
   * - ``over_limit_o``
     - ``clk_core``
     - 65% of the period, 613.2 ps
   * - ``s_axi_*`` inputs and outputs
     - ``clk_axi``
     - 850 ps
   * - ``irq_o``
     - ``clk_axi``
     - 850 ps
   * - ``sys_count_gray_i``
     - ``clk_sys``
     - half the period, 5 ns

The taps are expected from the last stage of the fabric stop, and the
over-limit bits are registered directly in front of their pins, so that the
regulators can act on them in the same cycle. ``sys_count_gray_i`` is
captured on ``clk_sys`` in a register at the north edge.

Address bits 11..0 of each tap (``tap_addr_i`` bits 40t+11..40t, 96 pins)
are never read, because the filters work at 4 KiB granularity. The pins
remain so that you can connect the whole tap bus. Their timing does not
matter, and they are listed as unread inputs in the block's sign-off.

Scan
----

The block has 16 scan chains, from ``scan_in_i[k]`` to ``scan_out_o[k]``,
whose lengths differ by at most 5%. ``scan_en_i`` selects shift in all scan
flip-flops and is also the test enable of each clock gate. Hold it at 0 in
the functional mode. The chains are stitched by location after placement,
so take their order from the netlist of the revision that you use.

Power
-----

The supply pins are VDD and VSS straps on M8 and M9. Signals of the block
use M1 to M7, and M8 and M9 carry only power. The block keeps its static
IR drop within 3% (21 mV at 0.7 V at the typical corner), counted from its
supply pins. The drop of the top-level grid up to those pins adds to it,
so you must budget the two together. The block's macros alone draw about
73 mW, as derived in the specification, section Power grid. On the
base revision of release 1.0 the block used 0.98 % (6.9 mV) of its 3 % at
98.0 mW, and the narrow revision 0.97 % (6.8 mV) at 99.3 mW, fed evenly over
the M9 straps (runs/12_release.rst), which leaves about 2 % for the grid
above it. If your grid feeds the straps at a few points only, the block's
own share grows, and you should run the drop again with your feed points.

Hand-off views
--------------

Four layouts can be placed in a quadrant. Each is handed off with the text
views in a folder of ``views/``, which the repository holds and sign-off's
rebuilt check compares with the views built from the layout, and with its
netlist, GDS and parasitics, which the repository names only by their
digests in that folder. Release 2.7 issued these views for the four
repaired layouts (section Release 2.7), each in ``views/<layout>/``. The
views of the layouts that they replace stay in ``views/`` under their old
names, and ``make views-earlier`` rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 30 18 13 10 29

   * - Layout
     - Release
     - Core clock
     - Outline
     - Replaces
   * - ``bwm-base-ready``
     - 2.7, 1.1 base
     - 943.4 ps
     - base
     - ``bwm-base-eco`` (1.1 base)
   * - ``bwm-narrow-ready``
     - 2.7, 1.1 narrow
     - 943.4 ps
     - narrow
     - ``bwm-narrow-eco`` (1.1 narrow)
   * - ``bwm-fast-lowpower-ready``
     - 2.7, 2.4
     - 833.3 ps
     - base
     - ``bwm-fast-lowpower`` (2.4)
   * - ``bwm-fast-narrow-lowpower-ready``
     - 2.7, 2.3
     - 833.3 ps
     - narrow
     - ``bwm-fast-narrow-lowpower`` (2.3)

``make views`` writes the views of all four into ``build/views/<layout>/``
from the final layouts that ``make signoff`` builds, and ``make
views-<layout>`` writes one. The netlist ``bwm.v``, the GDS ``bwm.gds`` and
the parasitics ``bwm.spef`` lie there beside the text views, and their
digests equal the committed ``*.sha256`` files. The GDS is written without
time stamps, so a rebuilt GDS is byte for byte the same.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``bwm.lef``
     - Abstract: the die, every pin with its layer, shape and direction,
       ``USE CLOCK`` on the three clock ports, VDD and VSS on the M8 and M9
       straps, and obstructions over the whole block on M1 to M7 except at
       the signal pins. M8 and M9 carry only the straps.
   * - ``bwm_func_<corner>.lib``, ``bwm_shift_<corner>.lib``
     - Timing models of the functional and the shift mode at the slow,
       typical and fast corners (library ``bwm_<mode>_<corner>``, cell
       ``bwm``)
   * - ``bwm_func_<corner>.sdc``, ``bwm_shift_<corner>.sdc``
     - Stand-alone constraints of the flat block for each mode and corner,
       with every object resolved and the driving cells and loads included.
       They source nothing. Each port budget names as ``-reference_pin`` the
       register that the budgets chose at that corner.
   * - ``reference_arrivals.csv``
     - The early and late clock arrival at each of those registers, for
       each mode, corner and clock
   * - ``input_transitions.csv``
     - The transition at each input from the stated driving cell, at which
       the models were characterised
   * - ``bwm.v.sha256``, ``bwm.gds.sha256``, ``bwm.spef.sha256``
     - Digests of the netlist, GDS and parasitics
   * - ``pin_compare/``
     - Pin comparison of the pair that shares a wiring, ``bwm-base-ready``
       with ``bwm-narrow-ready`` and ``bwm-fast-lowpower-ready`` with
       ``bwm-fast-narrow-lowpower-ready`` (section Pin comparison)

Every model, stand-alone SDC, abstract and netlist names its layout,
release and the SHA-256 of its final DEF from
``runs/release_layouts.sha256`` in its header. The tables and the pin
comparison carry no header of their own, and their folder names the layout.
Each model and each stand-alone SDC was written in a router session with its
corner alone, because a session with several corners writes the slow
clock-to-output into the fast model. The ``handoff/`` folder in each
layout's build holds the views of the earlier releases' flow, and for these
four layouts it is replaced by ``views/``.

Reading the views
~~~~~~~~~~~~~~~~~

Time the top level with the models one corner at a time, as sign-off does.
In OpenSTA, for the slow corner of the repaired 2.4 layout:

.. code-block:: tcl

   read_liberty views/bwm-fast-lowpower-ready/bwm_func_slow.lib
   read_verilog top.v
   link_design top
   read_sdc top.sdc
   set_timing_derate -cell_delay -early 0.95 -late 1.05 [get_lib_cells bwm_func_slow/bwm]

In OpenROAD, read the kit's technology LEF and then ``bwm.lef``, which
defines ``bwm`` as a ``CLASS BLOCK`` macro of the die's size. To time the
block flat instead, read ``build/views/<layout>/bwm.v`` with the top's
netlist and ``bwm.spef`` for the instance. Note that the router, read with
``read_spef -path``, leaves out the resistance of the block's port nets
(STA-3192). On the views of release 2.5 this put clock-to-output up to
6.9 ps early and the ``clk_axi_i`` insertion 6.5 ps short. The project's
own flat runs read a copy of the SPEF renamed into the shell's names
(``handoff/shell_spef.py``) instead.

Each input was characterised at the transition that ``BUFx4_ASAP7_75t_L``
gives at that port, the driving cell that the constraints state. The
transition is a limit for the top level: drive every input with a
transition no slower than the one in ``input_transitions.csv`` and in the
model's header. At the slow corner the clock ports are characterised at
the following transitions, and every other input at 11.6 ps or more, up to
the largest figure in the table's last column.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Layout (slow corner)
     - ``clk_core_i``
     - ``clk_axi_i``
     - ``clk_sys_i``
     - slowest other input
   * - ``bwm-base-ready``
     - 17.2 ps
     - 46.0 ps
     - 22.5 ps
     - 31.1 ps (``scan_en_i``)
   * - ``bwm-narrow-ready``
     - 16.1 ps
     - 44.0 ps
     - 19.9 ps
     - 35.8 ps (``scan_en_i``)
   * - ``bwm-fast-lowpower-ready``
     - 16.5 ps
     - 47.1 ps
     - 41.9 ps
     - 51.3 ps (``reset_axi_n_i``)
   * - ``bwm-fast-narrow-lowpower-ready``
     - 24.1 ps
     - 49.7 ps
     - 43.6 ps
     - 28.4 ps (``scan_en_i``)

The outputs were characterised into the constraints' 4 fF, and their tables
reach 92 fF. With 46 fF on every output at the slow corner, clock-to-output
grew by 88 to 116 ps on average, and the model stayed within 0.4 ps of the
flat block.

What the models carry
~~~~~~~~~~~~~~~~~~~~~

The models hold setup and hold arcs of every timed input against its clock,
clock-to-output arcs of every output, the minimum and maximum clock tree
path of each clock port (the insertion), the clocks' pulse width and period
arcs, and each input's capacitance, which equals the flat port net's. The
setup and hold arcs contain the block's derates, the 10 % on the memories
included. The clock-to-output and clock tree arcs contain none.

The models leave out:

- clock uncertainty;
- the block's exceptions with ``-through`` or ``-to`` (the one-period bound
  from ``clk_sys`` into the timestamp synchronizer and the bounds from the
  lockup latches into their scan inputs), which are inside the block;
- the raw resets' one-period ``set_max_delay -ignore_clock_latency`` bound,
  which the model turns into a setup arc against the clock of the
  registers that sample the reset, 73 to 202 ps more optimistic than the
  bound;
- the unread inputs (``tap_addr_i`` bits 11..0 of each tap and
  ``s_axi_awaddr_i``, ``s_axi_araddr_i`` bits 1..0), which have no arc, and
  the response bits ``s_axi_bresp_o[0]`` and ``s_axi_rresp_o[0]``, which are
  tied low.

Apply exactly this to each model, and nothing more:

- ``set_timing_derate -cell_delay -early 0.95 -late 1.05`` on the model cell,
  without ``-cell_check``. With no derate, the outputs were up to 21.0 ps
  optimistic on setup and 20.3 ps on hold.
- The block's clock uncertainty on the clocks at its pins: 28 ps for setup,
  8 ps for hold, and 20 ps more between ``clk_core`` and ``clk_axi``. Without
  it, setup was 26 to 31 ps and hold 6 to 11 ps optimistic.

The figures without derate and without uncertainty were measured on the
views of release 2.5 and not again for releases 2.6 and 2.7.

The insertion in the models carries no derate, so add the 5 % early and late
yourself when you budget clock skew at the top level. Against the derated
flat tree it is 4.1 to 13.1 ps late on the minimum and 2.6 to 14.4 ps early
on the maximum. Where the two differ by more than 5 ps, the tree without
derates agrees with the model within 2.6 ps.

Port budgets at the block's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no register inside to count a budget from, so the budgets are
given against the clock at the block's pin, with the reference arrival of
``reference_arrivals.csv`` added:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraint
     - Delay against the clock at the pin
   * - input, ``-max``
     - budget + late arrival
   * - input, ``-min``
     - 0 + early arrival
   * - output, ``-max``
     - budget - early arrival
   * - output, ``-min``
     - 0 - late arrival

On the flat block these numeric budgets gave the same slack as the
stand-alone constraints on every port within 0.01 ps, once the common-path
credit that the router gives an output against its reference register was
left out. The largest credit in each layout, mode and corner is 11.8 to
35.5 ps, and neither the numeric budgets nor the model can carry it.

The sign-off timer counts an output's capture from the reference
register's late arrival for setup and from its early arrival for hold, so
sign-off's output slack is higher again. The top level sees the model's
figures. The worst over-limit outputs read:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - setup, sign-off (slow)
     - setup, model (slow)
     - hold, sign-off (fast)
     - hold, model (fast)
   * - ``bwm-base-ready``
     - +141.7 ps
     - +95.2 ps
     - +46.5 ps
     - +23.6 ps
   * - ``bwm-narrow-ready``
     - +136.2 ps
     - +95.8 ps
     - +46.0 ps
     - +24.7 ps
   * - ``bwm-fast-lowpower-ready``
     - +105.5 ps
     - +54.0 ps
     - +41.6 ps
     - +16.1 ps
   * - ``bwm-fast-narrow-lowpower-ready``
     - +70.0 ps
     - +20.6 ps
     - +50.6 ps
     - +26.7 ps

The sign-off figures are those of the record runs on the ECO's first
version (runs/26_axi_ready_repair.rst); the release run at fe5da49 gave the
same setup on 1.1 narrow and 2.4, +142.8 ps on 1.1 base and +69.5 ps on
2.3. The model figures are those of ``make handoff-check`` on the views
committed at 4ed4b01, which the release run's rebuilt check found equal to
those built from the final layouts.
Setup is timed by ``scripts/port_paths.tcl`` on the slow-corner parasitics,
and hold in the same way on the fast-corner parasitics. The model figures
come from ``make handoff-check``. On every layout the worst bit is the same
in sign-off and in the model.

The stand-alone constraints hold the reference registers that the budgets
chose on the hand-off parasitics in the router. Sign-off's timer, on its own
extraction, chooses other registers. On the 2.4 layout of release 2.5 their
arrivals at the slow and fast corners lay within 1.4 ps of the shipped
ones. This was not measured again on the repaired layouts.

Model against flat
~~~~~~~~~~~~~~~~~~

``make handoff-check`` times each model against the flat block that it
stands for, in a generated shell with one instance, on identical numeric
budgets, driving cells and loads at the shell's ports. The flat run reads
the final netlist and its parasitics with the block's own derates. The model
run applies exactly the rules of section What the models carry. For every
port bit it compares the worst setup and hold slack, for each output the
clock-to-output, for each clock port the insertion and for each input the
pin capacitance. A port fails if the model is more than 5 ps optimistic,
and also if it is more than 5 ps pessimistic, unless ``handoff/model_notes.csv``
names the cause. Of the 762 ports, 656 are checked in each mode and corner,
and 106 are counted as not checked with their reason: the 100 unread
address bits, ``scan_en_i`` (held by case analysis), the two tied response
bits and the three raw resets. On each of the four layouts, 13,718 of
13,718 checks passed and 742 items were not checked.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Layout
     - Mode
     - Worst optimism of the model
     - Worst pessimism of the model, other than the noted readies
   * - ``bwm-base-ready``
     - func
     - 3.1 ps, ``s_axi_wdata_i[12]`` setup (slow)
     - 2.4 ps, ``s_axi_rdata_o[18]`` setup (fast)
   * - ``bwm-base-ready``
     - shift
     - 3.1 ps, ``s_axi_wdata_i[25]`` setup (slow)
     - 2.4 ps, ``s_axi_rdata_o[18]`` setup (fast)
   * - ``bwm-narrow-ready``
     - func
     - 2.6 ps, ``s_axi_awaddr_i[7]`` setup (slow)
     - 2.2 ps, ``s_axi_rdata_o[12]`` setup (fast)
   * - ``bwm-narrow-ready``
     - shift
     - 2.6 ps, ``s_axi_wdata_i[0]`` setup (slow)
     - 2.2 ps, ``s_axi_rdata_o[12]`` clock-to-output (fast)
   * - ``bwm-fast-lowpower-ready``
     - func
     - 3.2 ps, ``s_axi_wdata_i[12]`` setup (slow)
     - 2.4 ps, ``s_axi_rdata_o[24]`` setup (fast)
   * - ``bwm-fast-lowpower-ready``
     - shift
     - 3.2 ps, ``s_axi_wdata_i[12]`` setup (slow)
     - 2.4 ps, ``s_axi_rdata_o[24]`` setup (fast)
   * - ``bwm-fast-narrow-lowpower-ready``
     - func
     - 3.1 ps, ``s_axi_wdata_i[5]`` setup (slow)
     - 2.2 ps, ``s_axi_bresp_o[1]`` setup (fast)
   * - ``bwm-fast-narrow-lowpower-ready``
     - shift
     - 3.1 ps, ``s_axi_wdata_i[5]`` setup (slow)
     - 2.2 ps, ``s_axi_bresp_o[1]`` clock-to-output (fast)

The table comes from ``make handoff-check`` in the release run of ``make
signoff`` at 774a2cf. The pin capacitances agree to 0.001 fF. The three
ready outputs carry a note for pessimism: their latest path runs from
``clk_core`` through the ready latch while it is open, which the model
folds into an arc from ``clk_axi_i``. That arc reads them up to 9.0, 8.9,
9.7 and 5.6 ps later than the flat block on the four layouts, in the
table's order. The same target times the flat block with each stand-alone
SDC and with the constraints as sign-off reads them, and requires equal slack at
every port (762 of 762 in each mode and corner), and it compares each
abstract with its final DEF (7 of 7 rules on every layout). ``make
handoff-check-bad`` feeds each check inputs on which it must fail: a model
arc moved 20 ps later or earlier, a stand-alone SDC without driving cells, a
pin moved by one track and a gap in the M5 obstructions.

What the top level checks itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models cannot show the following, so the top level must time them:

- the arrival of the clock pins, with ``clk_core_i`` and ``clk_axi_i``
  within 20 ps of each other at every corner (section Clock pin arrival);
- the transition at every input, against the characterised one;
- the one-period bound from each raw reset pin into its synchronizer, as
  ``set_max_delay -ignore_clock_latency`` with no hold check.

Clock pin arrival
~~~~~~~~~~~~~~~~~

The block allows 20 ps of arrival difference between ``clk_core_i`` and
``clk_axi_i``, in either order and at every corner (section Clocks). Its
constraints add the 20 ps to the uncertainty between the two clocks, so the
top level must keep the two pins within it and check that in its own
timing. The clock tree inside the block is held to a transition of 75 ps at
every pin (doc/specification.rst, section Clock transition limit), with
the ports driven as by a ``BUFx4_ASAP7_75t_L``.

IR drop
~~~~~~~

The block's 3 % is counted from its own supply pins, fed evenly over its M9
straps. Of it, release 1.0 uses 0.98 % in the base revision and 0.97 % in the
narrow one; the rest of the chip's budget belongs to the grid above the
block (section Power).

Pin comparison
~~~~~~~~~~~~~~

``make pin-compare`` reads both final DEF files and checks that no pin is
in one revision only, that every north, south and west pin is at the same
place and layer, that each east pin moved with the edge by the difference of
the die widths, that the east pins keep their order, and that the supply
pins match. The narrow revision can therefore share the base's top-level
wiring on three sides. ``make pin-compare-placed`` runs the same comparison
on the placed layouts, as continuous integration does. ``make views`` runs it
on each delivered pair, 1.1 base against 1.1 narrow and 2.4 against 2.3, and
both layouts of a pair carry the result in ``pin_compare/``: 764 pins and 0
of 5 rules broken for each pair.

Release 1.1
-----------

Release 1.1 adds the over-limit interrupt: ``OVER_LIMIT_STATUS`` at 0x0024,
``OVER_LIMIT_IRQ_ENABLE`` at 0x0028 and a second source of ``irq_o``
(doc/interface.rst, section Over-limit interrupt). ``BLOCK_ID`` reads
0x4257_1110 (``MINOR`` = 1). The ports, their edges and every pin shape stay
as in release 1.0, so the top level needs no new wiring. Every 1.0 register
and its behaviour stay, and the two new registers read 0 in release 1.0.
Software that must serve both releases tells them apart by ``MINOR``.

Release 1.1 is made as an ECO on the routed 1.0 layout of each revision
(doc/specification.rst, section Over-limit interrupt (release 1.1)). Both
1.1 revisions are built by the same make targets as 1.0 with ``-eco``
appended to the revision, and ``make signoff`` builds and signs off all
four.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Target
     - Where it lands
   * - ECO layout
     - ``make eco-layout VARIANT=<v>``
     - ``build/bwm-<v>-eco/6_final.odb``, ``final.def`` and ``6_final.spef``,
       from ``build/bwm-<v>/6_final.odb``
   * - GDS, picture and hand-off views
     - ``make eco-views VARIANT=<v>``
     - ``build/bwm-<v>-eco/final.gds``, ``reports/final.png`` and
       ``handoff/``, with the same files as release 1.0
   * - patched sources and their synthesis
     - ``make eco-source eco-synth``
     - ``build/eco/src/`` (RTL, model, testbench and cases) and
       ``build/bwm-eco/synth.v``, the reference of the equivalence checks
   * - pin comparison of the two 1.1 revisions
     - ``make eco-pin-compare``
     - ``build/handoff_compare/eco/``
   * - pins of each 1.1 revision against its 1.0 layout
     - ``make eco-signoff-variant VARIANT=<v>``
     - ``build/handoff_compare/eco-<v>/``: every pin shape, supply pins
       included, must be unchanged

The Liberty models of release 1.1 are written from the ECO layouts. Port
timing can differ a little from 1.0 where the ECO rerouted a net, as on the
over-limit bits, which the new status register also reads. Use the views of
the release that you integrate.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of release 1.1 for the SoC's faster
part. It has the base revision's outline, every pin where the 1.1 base
layout has it (pin shapes included), and the function, registers and cycle
behaviour of release 1.1, so you can place it where the 1.1 base revision
stands. ``BLOCK_ID`` reads 0x4257_1110 on both parts: you tell them apart
by the part, not by the register. There is no narrow revision of 2.0.

Drive ``clk_core_i`` at 833.3 ps and ``clk_axi_i`` at 1,666.6 ps, divided
by two from the core clock with aligned rising edges, within 20 ps of each
other at every corner as before. ``clk_sys_i`` stays at 10 ns. The tap
inputs and the over-limit outputs are budgeted at 65 % of the new period
outside the block (541.6 ps, against 613.2 ps in release 1.1), so the
fabric's last stage and the regulators get 71.6 ps less than with release
1.1. The AXI4-Lite ports and ``irq_o`` keep 850 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Target
     - Where it lands
   * - patched sources
     - ``make fast-source``
     - ``build/fast/src/``, the project with the 1.1 and 2.0 patches, and
       ``build/fast/design.json``
   * - layout and views
     - ``make fast-layout``
     - ``build/bwm-fast/final.def``, ``final.gds``, ``6_final.spef`` and
       ``handoff/``, with the same files as release 1.1 and the SDC at
       833.3 ps
   * - one stage of the flow
     - ``make fast-stage STAGE=<stage>``
     - ``build/bwm-fast/``
   * - sign-off with the own checks, the equivalence of the final netlist,
       DRC draws and excerpts
     - ``make fast-signoff``
     - ``build/signoff/bwm-fast/`` and ``runs/signoff/bwm-fast_*.txt``
   * - pins against the 1.1 base layout
     - ``make fast-pin-compare``
     - ``build/handoff_compare/fast/``: every pin shape, supply pins
       included, must be unchanged

What differs for you is the timing model and the power. Use the speed
grade's own Liberty models and SDC, which time the ports at 833.3 ps. The
mean clock latency of the core clock's registers is 281.4 ps at the slow
corner (260.2 ps in the base revision of releases 1.0 and 1.1). The workload run draws 108.9
mW at the typical corner against 98.0 mW for the 1.1 base revision, for
about the same energy per record, and the static IR drop inside the block
is 1.09 % against 0.98 % (runs/15_release_2_0.rst).

The requirements give the tap and over-limit delays as both 613 ps and 65 %
of the period, which agree only at 943.4 ps. The speed grade's limits take
65 % (541.6 ps). If your fabric needs the full 613 ps at 1.2 GHz, the tap
input paths of this layout would miss by about 38 ps, so confirm the
budget before you integrate. The
memories take their clock edge earlier than the registers in this release
(doc/specification.rst, section Clocking of the speed grade), which changes
no port timing, since no port path starts or ends at a memory.

Release 2.1
-----------

Release 2.1 is the 1.2 GHz speed grade of release 2.0 in the narrow outline
of release 1.1. Its outline, pins (pin shapes included, supply pins too),
function, registers and cycle behaviour are those of the 1.1 narrow layout,
and its clocks, port budgets and limits those of release 2.0, so you can
place it where the 1.1 narrow revision stands and drive it as release 2.0.
Against the 2.0 layout its north, south and west pins stand in place and
its east pins keep their order, 16.308 um further west with the east edge.
``BLOCK_ID`` reads 0x4257_1110, as in releases 1.1 and 2.0.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Target
     - Where it lands
   * - patched sources
     - ``make fast-narrow-source``
     - ``build/fast-narrow/src/``, the speed grade's copy with the patches of
       fast-narrow/, and ``build/fast-narrow/design.json``
   * - the 2.0 netlist
     - ``make fast-narrow-netlist``
     - ``build/bwm-fast-narrow/synth.v``, copied from the speed grade's build
       and checked against it
   * - layout and views
     - ``make fast-narrow-layout``
     - ``build/bwm-fast-narrow/final.def``, ``final.gds``, ``6_final.spef``
       and ``handoff/``, with the same files as release 2.0
   * - one stage of the flow
     - ``make fast-narrow-stage STAGE=<stage>``
     - ``build/bwm-fast-narrow/``
   * - sign-off with the own checks, the equivalence of the final netlist,
       DRC draws and excerpts
     - ``make fast-narrow-signoff``
     - ``build/signoff/bwm-fast-narrow/`` and
       ``runs/signoff/bwm-fast-narrow_*.txt``
   * - pins against the 1.1 narrow and the 2.0 layouts
     - ``make fast-narrow-pin-compare``
     - ``build/handoff_compare/fast-narrow/`` (every pin shape unchanged)
       and ``build/handoff_compare/fast-narrow-vs-fast/`` (the narrow
       rules)
   * - DRC on the windows that no sign-off draw took
     - ``make drc-standin VARIANT=fast-narrow``
     - ``build/signoff/drc-standin-fast-narrow.txt``

What differs for you is again the timing model, the clock latency and the
power. Use the 2.1 Liberty models and SDC, which time the ports at 833.3
ps. The mean clock latency of the core clock's registers is 250.3 ps at
the slow corner (release 2.0: 281.4 ps; 1.1 narrow: 247.0 ps), so balance
the clock ports at the top level to the views' latencies as before. The
workload run draws 108.0 mW at the typical corner (release 2.0: 108.9 mW;
1.1 narrow: 99.3 mW), and the static IR drop inside the block is 0.94 % on
VDD and 1.04 % on VSS (release 2.0: 1.09 % and 1.06 %; 1.1 narrow: 0.97 %).
These are the figures of the record run of commit e5a7a21
(runs/17_release_2_1.rst).

The tap and over-limit budget is 65 % of the period (541.6 ps), as for
release 2.0, and the note there on the requirements' 613 ps holds here: at
613 ps the tap inputs of this layout would miss by 6.0 ps (+65.4 ps at
541.6 ps) and the over-limit outputs would keep +11.7 ps (+83.1 ps), so
confirm the budget with the fabric.

Release 2.2
-----------

Release 2.2 has two layouts of the narrow speed grade, both with the
outline, pins (pin shapes included), clocks, port budgets and limits of
release 2.1:

* The spare-cell layout (``bwm-fast-narrow-spares``) is the routed 2.1
  layout with 1,195 spare cells in 40 clusters in its free sites. Its
  function, registers and ``BLOCK_ID`` (0x4257_1110) are those of release
  2.1, and no 2.1 cell moved. It is the base-mask set for changes in metal
  alone (doc/specification.rst, section Spare cells (release 2.2)).
* The metal-only change (``bwm-fast-narrow-metal``) sets bit m of
  ``OVER_LIMIT_STATUS`` once for each rise of ``over_limit_o[m]``, so that
  your driver gets one interrupt for each crossing of a limit and can clear
  the bit while the monitor stays over it. ``BLOCK_ID`` reads 0x4257_2110
  (``MINOR`` 2), and every other register, port, cycle and the interrupt
  latency are as in release 2.1 (doc/interface.rst, section Over-limit
  interrupt). A driver tells the two apart by ``MINOR``.

Every base layer of the two GDS files is equal. The change needs new masks
for 12 layers, M2 to M7 and V1 to V6. M1, V0, V7, M8 and M9 are unchanged
(``make base-layers``, runs/18).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Target
     - Where it lands
   * - spare-cell layout and views
     - ``make spares-layout spares-views``
     - ``build/bwm-fast-narrow-spares/final.def``, ``final.gds``,
       ``6_final.spef`` and ``handoff/``
   * - its sign-off with the own checks and the spare check
     - ``make spares-signoff``
     - ``build/signoff/bwm-fast-narrow-spares/`` and
       ``runs/signoff/bwm-fast-narrow-spares_*.txt``
   * - changed sources, model, bench and cases
     - ``make metal-source``
     - ``build/metal/src/``, the speed grade's copy with the patches of
       metal/, and ``build/metal/design.json``
   * - the change's layout and views
     - ``make metal-layout metal-views``
     - ``build/bwm-fast-narrow-metal/final.def``, ``final.gds``,
       ``6_final.spef`` and ``handoff/``
   * - its sign-off with the own checks, the base-layer comparison and the
       nets rerouted
     - ``make metal-signoff``
     - ``build/signoff/bwm-fast-narrow-metal/`` and
       ``runs/signoff/bwm-fast-narrow-metal_*.txt``
   * - pins against 2.1 and against the spare-cell layout
     - ``make spares-pin-compare metal-pin-compare``
     - ``build/handoff_compare/spares/`` and ``build/handoff_compare/metal/``
       (every pin shape unchanged)
   * - DRC on the windows that no sign-off draw took
     - ``make drc-standin VARIANT=fast-narrow-spares`` (or
       ``fast-narrow-metal``)
     - ``build/signoff/drc-standin-<variant>.txt``

Use the views of the layout that you take. Their timing models, clock
latency and power differ from those of release 2.1 by a few picoseconds and
a fraction of a milliwatt (figures in runs/18_spares_and_metal_change.rst). The tap and
over-limit budget is still 65 % of the period (541.6 ps). At the
requirements' 613 ps, 71.4 ps less would be left inside the block. The
spare-cell layout's tap inputs would then miss by 6.2 ps and its over-limit
outputs keep +7.8 ps. The metal-only change's tap inputs would miss by 8.9
ps, and its over-limit outputs by 4.2 ps, since the change loads the
over-limit nets of bits 11 to 15. Confirm the budget with the fabric before
you take either layout.

Release 2.3
-----------

Release 2.3 (``bwm-fast-narrow-lowpower``) is a new base-layer revision of
the narrow speed grade with the function of the 2.2 metal-only change. Its
ports, registers, cycles and interrupt latency are those of that change, and
``BLOCK_ID`` reads 0x4257_2110 in both, so your driver and testbench take
them alike (doc/interface.rst, section Over-limit interrupt). It has the
outline, pins (pin shapes included), clocks, port budgets and limits of
release 2.1, and its own masks for every layer. Each memory clock pin is
gated by the accesses that it serves (doc/specification.rst, section Memory
clock gating (release 2.3)), and the layout holds the spare clusters of the
spare rule (section Spare cells (release 2.2)).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Target
     - Where it lands
   * - sources, model, bench and cases
     - ``make lowpower-source``
     - ``build/lowpower/src/``, the narrow speed grade's copy with the
       patches of metal/ and lowpower/, and ``build/lowpower/design.json``
   * - layout and views (GDS, LEF, Liberty for each corner from a session
       of its own, netlist, SPEF, SDC)
     - ``make lowpower-layout lowpower-views``
     - ``build/bwm-fast-narrow-lowpower/final.def``, ``final.gds``,
       ``6_final.spef`` and ``handoff/``
   * - sign-off with the own checks, the spare check, the memory timing,
       the bank and record benches and the power runs
     - ``make lowpower-signoff``
     - ``build/signoff/bwm-fast-narrow-lowpower/`` and
       ``runs/signoff/bwm-fast-narrow-lowpower_*.txt``
   * - pins against 2.1
     - ``make lowpower-pin-compare``
     - ``build/handoff_compare/lowpower/`` (every pin shape unchanged)
   * - DRC on the windows that no sign-off draw took
     - ``make drc-standin VARIANT=fast-narrow-lowpower``
     - ``build/signoff/drc-standin-fast-narrow-lowpower.txt``

Power and IR drop. The sign-off power check gives 56.2 mW on the whole
workload run at the typical corner, against 108.2 mW for release 2.2, and
62.9 mW in the traffic window (2.2: 113.0 mW). Of it, 29.0 mW is
macro power, of which 22.0 mW is the fixed macro power that the sign-off
configuration adds. The static IR drop at that power is 0.31 % on VDD and
0.35 % on VSS. A workload that keeps every bank drain loaded and every
monitor on a new word in each slot opens the memory clocks more often; the
grid is still sized for a clock edge on every memory pin at every cycle,
which 2.2 drew. Take the macro power and the drop as estimates, since the
macros' views are typical only.

Memory clock gates. The 18 gates are ICGx5 cells near the tree buffers from
which release 2.1 fed its memory clock buffers, and a BUFx12f at each pin
drives the pin. The memories clock 52 to 78 ps before the register mean at
the slow corner (2.1: up to 72 ps before, the latest 2 ps after), so the
read data leaves earlier and 16 hold buffers end on memory inputs (2.1:
125). Each gate's test enable is ``scan_en_i``, so in shift every memory
sees every edge, as in 2.2.

The tap and over-limit budget stays at 65 % of the period (541.6 ps). The
tap inputs keep +61.0 ps and the over-limit outputs +69.0 ps. At the
requirements' 613 ps, 71.4 ps less would be left inside the block: the tap
inputs would miss by 10.4 ps and the over-limit outputs by 2.4 ps. Confirm
the budget with the fabric before you take this layout.

Release 2.4
-----------

Release 2.4 (``bwm-fast-lowpower``) is the base revision of release 2.3:
the same netlist, laid out in the base outline with every pin where release
2.0 has it (doc/specification.rst, section Base revision of release 2.3
(release 2.4)). Both layouts read ``BLOCK_ID`` 0x4257_2110 and behave alike
at every port and register, so a quadrant takes the outline that its
floorplan has room for and keeps one driver. Take the views of one
release for each outline:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - View
     - Base outline (2.4)
     - Narrow outline (2.3)
     - Target
   * - GDS, DEF
     - ``build/bwm-fast-lowpower/final.gds``, ``final.def``
     - ``build/bwm-fast-narrow-lowpower/final.gds``, ``final.def``
     - ``make lowpower-base-views``, ``make lowpower-views``
   * - netlist, SPEF
     - ``build/bwm-fast-lowpower/6_final.v``, ``6_final.spef``
     - ``build/bwm-fast-narrow-lowpower/6_final.v``, ``6_final.spef``
     - the same targets
   * - SDC of both modes, LEF, Liberty for each corner from a session of
       its own
     - ``build/bwm-fast-lowpower/handoff/``
     - ``build/bwm-fast-narrow-lowpower/handoff/``
     - the same targets
   * - sign-off with the own checks, spare check, memory timing, benches,
       netlist digest and power runs
     - ``make lowpower-base-signoff``
     - ``make lowpower-signoff``
     - ``build/signoff/bwm-fast-lowpower/``, ``build/signoff/bwm-fast-narrow-lowpower/``
   * - pins
     - against 2.0, every shape (``build/handoff_compare/lowpower-base/``)
     - against 2.1, every shape (``build/handoff_compare/lowpower/``)
     - ``make lowpower-base-pin-compare`` also compares 2.4 with 2.3 by
       the rules for the two outlines
       (``build/handoff_compare/lowpower-base-vs-narrow/``)

The two layouts keep the outlines' pin rule: north, south and west pins at
the same places, east pins in the same order and moved with the edge, and
no north or south pin in the eastern tenth. The constraints and their
budgets are the same files. What differs is the layout, and with it the
figures below (record runs of both, slow-corner setup, fast-corner hold,
power and IR drop at the typical corner on the workload run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.4 base
     - 2.3 narrow
     - 2.0 base (1.1 function)
   * - setup, worst path
     - +24.5 ps (tap 7 input)
     - +33.0 ps
     - +33.2 ps
   * - hold, worst path
     - +1.5 ps (scan input of a gated register)
     - +3.9 ps
     - +5.8 ps
   * - tap input slack (541.6 ps outside)
     - +24.5 ps
     - +61.0 ps
     - +33.2 ps
   * - over-limit output slack (541.6 ps outside)
     - +103.1 ps
     - +69.0 ps
     - +99.2 ps
   * - port skew (limit 41.7 ps)
     - 15.5 ps
     - 12.8 ps
     - 14.7 ps
   * - clock tree slew, worst pin (limit 75 ps)
     - 55.9 ps
     - 61.5 ps
     - 57.6 ps
   * - power, whole workload run
     - 56.6 mW
     - 56.2 mW
     - 108.9 mW
   * - power, traffic window
     - 63.3 mW
     - 62.9 mW
     - not run
   * - IR drop, VDD and VSS
     - 0.37 %, 0.45 %
     - 0.31 %, 0.35 %
     - 1.09 %, 1.06 %

The tap inputs of 2.4 keep less slack than those of 2.3, because their
port paths carry more hold buffers: six on the worst one, and 1,256 on the
capture stage against 970 in 2.3. The capture registers clock within 13 ps
of the register mean, and the input delay's minimum of 0 then asks for the
buffers at the fast corner. At the requirements' 613 ps, rather than 65 % of the period, 71.4
ps less would be left inside the block: the 2.4 tap inputs would miss by
46.9 ps and the over-limit outputs keep +31.7 ps. Confirm the budget with
the fabric before you take either layout.

Memory clocks. The 18 gates of 2.4 stand 17.0 to 57.8 um from their pins,
on five feed nets, and the memories clock 33 to 117 ps before the register
mean at the slow corner (2.3: 52 to 78 ps). The gates of bank 6 and the
stamp memory hang one level below the root buffer, so those two clock
earliest. Five hold buffers end on chains to memory inputs (2.3: 16).

Release 2.7
-----------

Release 2.7 repairs the AXI slave in the four layouts that a quadrant can
take, by a functional ECO on each routed layout of releases 1.1, 2.4 and 2.3
(doc/design_review.rst, rows AC1 to AC4). It replaces the layouts of release
2.6. Each repaired layout keeps the outline, the clocks, the port budgets and
every pin, shape for shape, of the layout that it replaces, and its function
apart from the repair. ``BLOCK_ID`` is unchanged. You can therefore place it
where the replaced layout stands and keep your wiring and your driver.

What changes for you is the readies in a core reset. The slave gates them
with the synchronized core reset, held in a latch that is open while
``clk_axi_i`` is high. If ``reset_core_n_i`` falls before core edge e, the
core registers clear at edge e+1. When edge e is a ``clk_axi`` edge, the
readies fall at edge e, so a ready raised at that edge is withdrawn at once.
The transfer that it offered is neither accepted nor answered, the master
keeps it valid, and the slave accepts it after the core logic leaves reset.
When edge e lies between two ``clk_axi`` edges, the readies fall at edge e+1,
and a handshake at that edge is answered with SLVERR (doc/interface.rst,
section Resets). This holds in either order of the two clock pins.

The gate is one new latch, ``u_axi.u_core_reset_latch`` (``DHLx1_ASAP7_75t_L``)
on the ``clk_axi`` tree, which each layout carries with nine gates. No cell of
the replaced layout moved. The raw reset is sampled only by its
synchronizer, and no timing exception was added for the latch. The models
give the three readies arcs from ``clk_axi_i`` alone.

In the table, ``<v>`` is ``base``, ``narrow``, ``fast-lowpower`` or
``fast-narrow-lowpower``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - Where it lands
     - Target
   * - GDS, DEF
     - ``build/bwm-<v>-ready/final.gds``, ``final.def``
     - ``make ready-views``
   * - netlist, SPEF
     - ``build/bwm-<v>-ready/6_final.v``, ``6_final.spef``
     - the same target
   * - hand-off views (section Hand-off views)
     - ``views/bwm-<v>-ready/``, committed
     - ``make views``, or ``make views-bwm-<v>-ready`` for one layout
   * - sign-off with the own checks, the equivalence of the final netlist,
       DRC draws and excerpts, and for 2.4 and 2.3 the spare check
     - ``build/signoff/bwm-<v>-ready/`` and
       ``runs/signoff/bwm-<v>-ready_*.txt``
     - ``make ready-signoff-variant VARIANT=base`` (or ``narrow``), ``make
       ready-signoff-2.4``, ``make ready-signoff-2.3``
   * - pins against the replaced layout, every shape
     - ``build/handoff_compare/ready-<v>/``
     - the same sign-off targets

The figures below come from the sign-off runs of the four layouts in the
release run of ``make signoff`` at 774a2cf (slow-corner setup, fast-corner
hold, power at the typical corner on the workload run;
runs/27_axi_ready_latch.rst). The core reset borrows through the ready
latch, which the timer reports with 0.0 ps of setup slack at its D pin; the
setup row gives the worst path that does not end at the latch. Every
output, the readies among them, keeps at least the over-limit outputs'
slack. At the requirements' 613 ps outside the block, rather than 65 % of
the period, the 2.4 tap inputs would miss by 48.8 ps and its over-limit
outputs keep +34.0 ps, and the 2.3 tap inputs would miss by 11.2 ps and
its over-limit outputs by 1.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 1.1 base
     - 1.1 narrow
     - 2.4
     - 2.3
   * - setup, worst path not ending at the ready latch
     - +28.2 ps
     - +45.7 ps
     - +22.6 ps
     - +33.0 ps
   * - hold, worst path
     - +5.5 ps
     - +3.4 ps
     - +1.5 ps
     - +4.0 ps
   * - tap input slack (65 % of the period outside)
     - +40.5 ps
     - +45.7 ps
     - +22.6 ps
     - +60.2 ps
   * - over-limit output slack (65 % of the period outside)
     - +142.8 ps
     - +136.2 ps
     - +105.4 ps
     - +70.2 ps
   * - port skew
     - 6.2 ps
     - 8.4 ps
     - 15.6 ps
     - 12.3 ps
   * - power, whole workload run
     - 98.0 mW
     - 99.3 mW
     - 56.6 mW
     - 56.2 mW
   * - utilisation (sign-off's placement check)
     - 55.5 %
     - 59.9 %
     - 56.4 %
     - 60.8 %
   * - placed cells
     - 68,927
     - 68,163
     - 70,295
     - 70,246

Estimates
---------

Both SRAM macros have a typical view only and are derated by 10% at all
corners. Every figure on a path to or from an SRAM is therefore an estimate,
in the block's sign-off as well as in its Liberty timing model. The macro
power and the IR drop that it causes rest on the same views and are
estimates too. Whether each revision is signed off, and with which figures,
is stated in the README.
