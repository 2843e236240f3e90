Supply pins of the memory clock buffers
=======================================

A count of supply pins on no net in the final database of run 05 found 36,
all on BUFx12f cells: the 18 buffers that the clock tree stage creates for
the memory clock pins. The repair and tree steps join their own cells to the
grid, but cells made directly in the database are not, so the supply check of
the full sign-off would have failed on them. Each stage now runs the stored
global connections before it writes its database (commit 2f26b14), and the
count is 0.

The layout moved slightly with that change, and the quick sign-off was run
again on it (build/signoff/backend_2). All six checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (d4cf82b)
     - This run (2f26b14)
   * - Supply pins on no net
     - 36
     - 0
   * - Setup, func, slow (sign-off)
     - +8.9 ps
     - +10.6 ps
   * - Hold, fast (sign-off)
     - +4.3 ps
     - +4.3 ps
   * - Port registers from the mean, slow
     - 8.0 ps
     - 8.4 ps
   * - Clock pin slew, typical
     - 24.0 ps
     - 24.1 ps
   * - Worst slew against its limit, slow
     - 300.1 of 320 ps
     - 306.3 of 320 ps
   * - Cells
     - 68,647
     - 68,796
   * - Cell area
     - 10,583.0 um2
     - 10,581.6 um2

The worst slew is now on a scan enable pin of the bank in tile 6, at the end
of the scan_en_i buffer tree. It is held constant in both modes, so the slew
bears on no timed path, but it is the electrical figure closest to its
limit.

Memory clocks
-------------

The memory clock pins reach 187 to 268 ps at the slow corner, against a mean
of 262.5 ps at the registers. Their buffers are fed from the parent net of
the nearest leaf buffer, and some leaves sit higher in the tree than the
registers' last level, so several memories are clocked up to 76 ps early.
That favours the read paths of the bank loop and costs the writes, and every
memory path still has 26 ps of setup and 12 ps of hold in hand, so the tree
was left so. Feeding each memory from the parent of the leaf that drives its
nearest ungated register would bring them to the mean.

Layout checks
-------------

The same layout then went through the layout and deck checks of sign-off,
in two partial runs (build/signoff/backend_3 and backend_4). Placement,
macros, grid, routing, DRC and LVS passed, and antenna has no rules to judge
in this kit.

::

   pass legal | check_placement: clean
   pass pins | 0 supply pins are on no net of their kind
   pass opens | 0 of 71746 signal nets open
   pass rules | 0 violations
   pass top_layer | 0 nets above M7
   PASS  drc          3 of 3 items passed, 437 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 141 s

The DRC deck ran on 56 of the die's 276 windows of 10 um, so most of the die
is still unchecked by it, and LVS traced metal and vias to the cells' pins
without extracting devices. Power, IR drop and the netlist checks were not
run.

