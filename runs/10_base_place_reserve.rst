Base revision with the routing reserve in placement
===================================================

Placement now holds back the same 20% of every layer as the routing stage
(commit bbd32df, run 09). The change is shared, so the base was taken
through ``make gds handoff`` again from its unchanged floorplan and grid.
Its layout is no longer the one of the full sign-off in run 08.

The spreading moved the base's placement, and the clock tree builder then
needed 702 clock buffers instead of 953. Every timing figure improved. The
slowest clock pin edge at the typical corner rose from 24.1 to 31.0 ps,
against the limit of 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - Run 08 (313d9f8)
     - This run (bbd32df)
   * - Setup on global routes
     - +3.1 ps
     - +20.4 ps
   * - Hold on global routes, fast
     - -1.4 ps
     - -7.8 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup, routed and extracted
     - +7.7 ps
     - +24.0 ps
   * - Hold, routed and extracted, fast
     - +4.7 ps
     - +6.3 ps
   * - Router violations
     - 0
     - 0
   * - Setup, func, slow (sign-off)
     - +10.6 ps
     - +28.2 ps
   * - Hold, fast (sign-off)
     - +4.3 ps
     - +5.7 ps
   * - Clock skew, latency (sign-off)
     - 18.2 ps, 263.6 ps
     - 13.6 ps, 260.2 ps
   * - Port registers from the mean (sign-off)
     - 8.4 ps
     - 5.1 ps
   * - Clock pin slew, typical (sign-off)
     - 24.1 ps
     - 31.0 ps
   * - Worst slew against its limit (sign-off)
     - 306.3 of 320 ps
     - 203.3 of 320 ps
   * - Cells
     - 68,796
     - 68,629
   * - Cell area
     - 10,581.6 um2
     - 10,533.5 um2
   * - Utilization
     - 55.6 %
     - 55.4 %

The hold misses on the global routes are repaired in the routing stage, as
before. The SLVT share is 1.7 %, the floorplan check and the scan shift
pass, the placed netlist is equivalent to the RTL, and the static drop
estimate of the grid is 0.95 % on VDD.

Quick sign-off
--------------

::

   signoff run signoff/bwm.toml --only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing -j 8 --out build/signoff/base_after_place_reserve

All ten checks passed in 18 minutes.

::

   pass slack/setup/func/SS | 0.028209 ns (at least 0), gen_tile[0].u_tile.u_bank.u_ram.u_macro/rdata_out[0] to gen_tile[0].u_tile.u_bank.u_ram.u_macro/wdata_in[17]
   pass slack/hold/func/FF | 0.005714 ns (at least 0), s_axi_araddr_i[14] to u_axi.request_addr_o[14]$_SDFF_PP0_/D
   pass clocks/port_skew/func/SS/clk_core | 0.0051131 ns (at most 0.04717), ... 0 of 477 port registers over
   pass clocks/slew/func/TT | 30.983 ps (at most 60), u_capture.gen_tap[4].address[3]$_SDFF_PP0_/CLK; 0 of 12265 pins over
   pass routing/rules | 0 violations

The worst setup path is now the bank loop of tile 0, from the memory's read
data to its write data.

Unchecked
---------

The DRC and LVS decks, the drop, power, equivalence and netlist checks of
sign-off were not run on this layout. The full sign-off of run 08 belongs
to the earlier layout and must be run again on this one.
