Speed grade at 833.3 ps: trial and changes
==========================================

Release 2.0 runs release 1.1 at 1.2 GHz in the base outline
(doc/specification.rst, section Speed grade (release 2.0)). This record
gives the trial of the 1.1 RTL at the new period, the hold checks behind
the hold buffers on the two paths that the 1.1 sign-off named, and every
attempt from the trial to the flow that closed. The speed grade's build
runs in a copy of the project (``make fast-source``), and its stages land
in ``build/bwm-fast``. The trial ran at commit a6d001e. The attempts ran on
the working tree between that commit and e45a834, each with the patches
that its row names. Run v3 is the flow of commit adbb8b8, whose build
repeated it to the last digit. Figures are the flow's own stage reports at the slow
corner for setup and at the fast corner for hold, unless a row says
otherwise.

Trial
-----

The 1.1 RTL was synthesized at 833.3 ps, with scan flip-flops, clock gates,
5 % OCV and 28 ps of setup uncertainty, and placed in the base outline with
the 1.1 flow (``make fast-place``). Synthesis gave 58,691 cells at 8.6 %
SLVT, and placement 63,574 cells with +7.8 ps of setup slack at the slow
corner (release 1.1 base: 62,603 cells, +59.2 ps at 943.4 ps). No endpoint
fails. The endpoints within 60 ps, by the unit of their start and end
points (``make fast-stage STAGE=path-units PATH_STAGE=3_place``)::

   143 endpoints listed; failing below 0 ps, near within 5 % of the period (41.7 ps)

   start unit         end unit           failing  near listed  worst ps
   monitor registers  comparators              0    30     36       2.1
   tap capture        comparators              0    61     85      21.1
   roller             roller                   0     6      8      35.7
   monitor registers  roller                   0     0      4      42.2
   crossbar           pre-counters             0     0      2      45.9
   bank               roller                   0     0      8      49.9

The worst path runs from a monitor's ``base`` register through the 28-bit
address compare into the filter's match register. The bank loop, the
pre-counter adds, the AXI and the records have over 60 ps at placement. The
same flow then built the clock tree, where setup was +25.9 ps and hold
+5.2 ps with 4,397 hold buffers, 250 of them on memory inputs. At
``4_cts`` the tap inputs into the capture clock gates led, then the bank
loop with two hold buffers::

   start unit         end unit           failing  near listed  worst ps hold bufs
   port tap_valid*    tap capture              0     4      6      29.1         0
   bank               bank                     0     6     19      32.4         2
   monitor registers  comparators              0    18     40      35.4         0
   tap capture        comparators              0    12     46      36.3         0
   roller             roller                   0     3      6      37.8         0
   bank               roller                   0     4     42      38.3         3

Global routing then ended with one gcell edge one track over its reserve,
and the flow stopped before the detailed route (setup +15.1 ps on the
global routes).

Placed timing was within 5 % of the period from the start, so no path
asked for an RTL change. The 1.0 netlist's +28.2 ps at 943.4 ps did not
carry over. The bank's select and 44-bit add took 520 ps in the 1.0
netlist, and synthesized at 833.3 ps the bank loop is no longer among the
paths within 60 ps.

Hold buffers on the named paths
-------------------------------

``make hold-cause VARIANT=base-eco PATH_STAGE=6_final HOLD_BUFFERS="hold7885
hold6765"`` reads the 1.1 base sign-off layout at the fast corner and gives,
for each buffer, the hold path of least slack through it.

``hold6765`` and ``hold6766`` (72 ps at the slow corner) serve the hold
check at ``wdata_in[17]`` of bank 0, on the forward path from
``written_word[17]``. The memory asks 50 ps of hold, and its write clock pin
came 22 ps after the register's clock::

   gen_tile[0].u_tile.u_bank.written_word[17]$_SDFF_PP0_/CLK      146.2
   ...                                                            208.9  (inverter and two AO32)
   hold6765/Y, hold6766/Y                                         240.9
   gen_tile[0].u_tile.u_bank.u_ram.u_macro/wclk                   168.2
   clock uncertainty, reconvergence pessimism, library hold time  209.9 required
   slack with the buffers                                          31.5

``hold7885`` and ``hold7886`` (61 ps) stand on the port net of
``tap_valid_i[6]`` ahead of its port buffer, which feeds both the capture
clock gate's enable and ``u_capture.cap_valid_o[6]``. They serve the hold
check of that flip-flop: the input delay counts from a register at 145.8
ps, the flip-flop's clock arrives at 168.7 ps, and the port path is about 20
ps long. The gate's own hold check has 79.4 ps of slack.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 12 30

   * - Run
     - Change against the one before
     - Setup after the tree
     - Setup at global route
     - Outcome
   * - t
     - 1.1 flow, base outline fixed (trial)
     - +25.9
     - +15.1
     - 1 edge over the reserve, stopped
   * - d58
     - placement density 0.58
     - +13.9
     - +5.9
     - routed; memory inputs still buffered
   * - c1
     - density 0.58, memory clock pins three levels above their leaf
     - +34.7
     - +22.2
     - 2 hold buffers at memory inputs (250 before), bank loop unbuffered;
       1 edge over the reserve
   * - d55, d52
     - c1 at density 0.55 and 0.52
     - +1.8, +5.0
     - -, -1.0
     - worse timing and 3 edges over at 0.52: density is not the cause
   * - c2
     - c1 at density 0.62, 100 rounds for the global route
     - +0.2
     - -28.1
     - the router still ended after 6 rounds, 2 edges over
   * - r1
     - c2 with the filters' address compares as balanced trees (RTL)
     - +9.1
     - +5.7
     - +32.1 ps at placement but 5,800 more cells; 5 edges over; dropped
   * - r1b
     - r1 with a routing reserve of 15 %
     - +9.1
     - +5.8
     - 4 edges over; dropped
   * - x
     - c1 with a routing reserve of 15 % (7 threads)
     - +34.7
     - +21.5
     - routed, 0 violations; final +31.4 ps, hold +6.5 ps
   * - v1
     - x with a buffer behind the port buffer for each valid flip-flop
     - +0.3
     - -
     - the hold buffers stayed ahead of the port buffer, on the gate's
       enable (tap input +0.3 ps)
   * - v2
     - x with the valid flip-flop's buffer at the port
     - +34.7
     - +20.0
     - tap input without hold buffers; 1 edge over after the routed repair
   * - v3
     - v2 with a reserve of 10 % on M4
     - +34.7
     - +20.7
     - routed, 0 violations; final +31.6 ps, hold +6.0 ps

The density runs showed that the overflow does not follow the density.
Each edge over the reserve was on M4 in the middle of a tile, where the tap
broadcast and its repair buffers run east and west. The router reported
free tracks on each (tools/backend_log_excerpts.txt), and it ended its rounds early whether
or not it was given a number of them. The speed grade therefore keeps 15 %
of every layer and 10 % of M4 in the global route, against 20 % in
placement. The detailed route of v3 ended with no violations.

The comparator trees of r1 answered the worst path of the trial. They
cut the compare from 13 gates to 6 levels, but the extra cells crowded the
same tiles, and the speed grade met timing without them, so the RTL stays as
in release 1.1.

After the changes
-----------------

The final layout of v3, from the flow's own extraction
(``make fast-stage STAGE=path-units PATH_STAGE=6_final``)::

   347 endpoints listed; failing below 0 ps, near within 5 % of the period (41.7 ps)

   start unit         end unit           failing  near listed  worst ps hold bufs
   tap capture        comparators              0     4     66      31.6         0
   roller             roller                   0    10     26      33.1         0
   monitor registers  roller                   0     2      3      33.1         0
   port tap_valid*    tap capture              0     3     14      33.1         0
   monitor registers  comparators              0    24     52      33.3         0
   port tap_bytes*    tap capture              0     3     35      40.8         5
   bank               roller                   0     0      9      47.3         0

The bank loop has left the list. The memories against release 1.1
(``make memory-timing``, final layouts)::

   Figure                                        1.1 base (943.4 ps)   2.0 (833.3 ps)
   memory clock pins against the mean, fast      -5.2 to -0.5 ps       -81.5 to -37.4 ps
   memory clock pins against the mean, slow      -10.2 to -1.4 ps      -143.2 to -71.6 ps
   setup into bank write data, slow              +24.0 ps              +64.3 ps
   setup from bank read data, slow               +24.0 ps              +54.6 ps
   setup into bank read address, slow            +578.3 ps             +384.4 ps
   hold from bank read data, fast                +166.4 ps             +154.3 ps
   hold from record read data, fast              +178.5 ps             +103.1 ps
   hold buffers, at memory inputs                5,433, 227            4,696, 3

The data inputs of the capture stage (address, ID, QoS, write and bytes)
still carry four or five hold buffers each, for the same reason as the
valid flip-flop, but they feed registers only and keep 40 ps or more of
setup slack.

Checks written for the speed grade
----------------------------------

The floorplan check takes the fixed outline for the speed grade. It passed
on the final layout, and failed on the narrow 1.0 layout given as the speed
grade (``make fast-floorplan-check FAST_CHECK_DEF=build/bwm-narrow/final.def``:
outline, aspect and use fail).

Not checked here
----------------

These are the flow's figures. Sign-off's extraction and checks on the final
layout are in runs/15_release_2_0.rst. The attempts ran one layout each, so the spread of
about 30 ps between c1 and c2 is as much the placer's as the density's.
