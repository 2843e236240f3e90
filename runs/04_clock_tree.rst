Clock tree
==========

The clock tree stage (flow/cts.tcl) was brought up on the placement of run
03 in four tries. Each row of the table below is one of them, at the slow
corner unless it says otherwise.

Trunk and capture branch
------------------------

The first try built the specification's structure by hand: a root buffer at
the ``clk_core_i`` pin, eight tap buffers on a trunk along the tile band at
the pin's height, one tap net per tile column and one for the capture row,
and the tree builder below the tap nets only (``-clk_nets``). The builder
balances each listed net on its own and not against the others, so the taps
ended 230 ps apart, and the AXI and system clocks got no tree at all.

::

   clk_core slow: 12103 sinks mean 382.0 min 272.3 max 502.0
      capture 448 mean 379.8 min 362.8 max 396.4

The tree builder also warned of 28 clock nets whose edges, up to 854 ps,
might not reach the rails within a pulse.

The tree builder's own tree from the same pin does what the structure is for.
Its first buffer stands 69 um east of the pin at mid-height, from where the
top levels run west and east along the tile band, and the 448 capture and
over-limit flip-flops come out within 9 ps of the mean arrival at both
corners, against the sign-off limit of 30 ps. The stage therefore keeps the
builder's tree, bounded by ``-max_skew 20``, and reports the capture row's
distance from the mean. No hand-built trunk is left in the flow.

Memory clock pins
-----------------

The memories' clock pins are taken off the clock before the tree and put
back after it. Hung directly on the nearest leaf, each pair of 25 fF pins
slowed that leaf to 123 ps of slew and made its registers 64 ps late. A
buffer of its own at each pin, fed from the parent net of the nearest leaf,
keeps the pins at about the leaf's latency and leaves the leaves alone.

Hold margin
-----------

With the tree built, 3,140 endpoints at the fast corner had less than 10 ps
of hold, and 1,298 failed outright. Most are scan inputs of neighbouring
flip-flops in a chain (1,657), then data inputs (627) and the memory inputs,
which ask about 58 ps of hold. A margin of 10 ps took 5,497 hold buffers.
Routing changed hold by a few picoseconds only in the trial, and the routed
repair stage mends what is left, so the margin is 5 ps, which took 3,755.

.. list-table::
   :header-rows: 1

   * - Try
     - Clock latency
     - Farthest from mean
     - Clock pin slew
     - Hold buffers
     - Setup, slow
     - Hold, fast
   * - Hand-built trunk, tap nets
     - 272 to 502 ps
     - 120 ps
     - 854 ps
     - not repaired
     -
     -
   * - Builder's tree, memories on a leaf, margin 10 ps
     - 252 to 331 ps
     - 64.1 ps
     - 123 ps
     - 5,465
     - +9.1 ps
     - +9.9 ps
   * - Memories on a buffer beside a leaf, margin 10 ps
     - 252 to 269 ps
     - 8.4 ps
     - 83 ps
     - 5,497
     - +3.9 ps
     - +10.0 ps
   * - Memories on a buffer at the pin, margin 5 ps (kept)
     - 253 to 274 ps
     - 11.9 ps
     - 40 ps
     - 3,755
     - +2.3 ps
     - +5.8 ps

The kept stage, from 4_cts.rpt:

::

   cells              67121
   buffers            6912, 713 of them in clock trees
   cell area          10406.3 um2
   utilization        54.9 %
   clk_core slow       12103 registers, latency 252.5 to 273.9 ps, mean 262.0 ps, farthest 11.9 ps from it
   clk_core slow       capture row at most 7.4 ps from the mean
   clk_core fast       capture row at most 8.8 ps from the mean
   clk_axi  slow       94 registers, latency 238.8 to 243.9 ps, mean 240.1 ps, farthest 3.8 ps from it
   clk_sys  slow       66 registers, latency 150.2 to 151.3 ps, mean 150.5 ps, farthest 0.7 ps from it

At the typical corner the slowest clock pin edge is 31.6 ps, against the
limit of 60 ps (4_cts_clock_slew.rpt).

Unchecked
---------

The setup margin of 20 ps asked of the repair did not survive the hold
buffers, which moved cells and left +2.3 ps. The stages after the tree
repair setup again on global routes and on extracted wires.
