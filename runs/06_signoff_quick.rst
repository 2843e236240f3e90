Quick sign-off of the routed layout
===================================

The routed layout of run 05 (build/bwm-base/final.def, commit d4cf82b) was
given to the sign-off command with the timing checks alone:

::

   signoff run signoff/bwm.toml --only slack,electrical,clocks,sdc,constrained,exceptions -j 8 --out build/signoff/backend_1

All six checks passed, in 15 minutes. Sign-off extracts the layout afresh and
reads the constraints on its own, so its slacks are the ones that count. They
lie within 1 ps of the flow's own figures at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (6_final.rpt)
     - Sign-off
   * - Setup, func, slow
     - +8.0 ps
     - +8.9 ps
   * - Hold, func, fast
     - +4.7 ps
     - +4.3 ps
   * - Hold, shift, fast
     - met
     - +4.3 ps
   * - Setup, shift, slow
     -
     - +795.7 ps
   * - Core clock latency, slow
     - 262.7 ps mean
     - 263.7 ps mean
   * - Port registers from the mean, slow
     - 5.4 ps (capture row)
     - 8.0 ps (477 registers, limit 47.2 ps)
   * - Clock pin slew, typical
     - 24.4 ps
     - 24.0 ps
   * - Worst slew against its limit
     -
     - 300.1 of 320 ps

Lines from the report:

::

   pass setup/func/SS | 0.008851 ns (at least 0), tap_valid_i[1] to u_capture.gen_tap[1].u_gate.u_cell/ENA
   pass hold/func/FF | 0.004289 ns (at least 0), sys_count_gray_i[60] to u_timestamp.gray_capture_q[60]$_SDFF_PP0_/D
   pass port_skew/func/SS/clk_core | 0.0080214 ns (at most 0.04717), ... 0 of 477 port registers over
   pass slew/func/TT | 24.006 ps (at most 60), gen_tile[6].u_tile.cfg_rdata_o[26]$_SDFF_PP0_/CLK; 0 of 12265 pins over
   pass crossings/func | every path between clocks is timed or bounded
   pass paths | 0 of 12 exceptions match no path in any mode

The worst setup path ends at the enable of tap 1's clock gate in the capture
row, from the tap's valid pin, so it is a port budget and not a path inside
the block. The worst hold is the system count into its capture register at
the fast corner.

Unchecked
---------

Only these six checks were run. The layout, deck, power, drop and netlist
checks are left to the full sign-off.
