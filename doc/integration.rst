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

Two revisions are delivered from one frozen netlist. The base revision has
the full outline. The narrow revision has the same height and its east edge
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
       The AXI slave accepts no transfer until the core leaves reset, and an
       accepted transfer ends with SLVERR.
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
signed-off base revision the block used 0.98 % (6.9 mV) of its 3 % at
98.5 mW, fed evenly over its M9 straps, which leaves about 2 % for the grid
above it. If your grid feeds the straps at a few points only, the block's
own share grows, and you should run the drop again with your feed points.

Hand-off views
--------------

For each revision ``make handoff`` builds these views into
``build/bwm-base/handoff/`` or ``build/bwm-narrow/handoff/``, and
``make gds`` writes ``final.gds`` beside them. The Liberty models are
written one corner per session, from an SDC without the driving cells, and
leave out the block's exceptions that use ``-through`` or ``-to``, so they
are slightly pessimistic. The kit has one set of extraction rules, so the
three SPEF files are one extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - the layout, with the standard cells and macros merged in
   * - netlist
     - the routed Verilog netlist, with scan chains
   * - constraints
     - one SDC per mode, ``func`` and ``shift``
   * - LEF abstract
     - outline, pins and obstructions
   * - Liberty timing model
     - one per corner, slow, typical and fast
   * - SPEF
     - parasitics of the routed block
   * - pin comparison
     - each pin's layer and position in the base and the narrow revision

Estimates
---------

Both SRAM macros have a typical view only and are derated by 10% at all
corners. Every figure on a path to or from an SRAM is therefore an estimate,
in the block's sign-off as well as in its Liberty timing model. The macro
power and the IR drop that it causes rest on the same views and are
estimates too. Whether each revision is signed off, and with which figures,
is stated in the README.
