Routed timing, runs route-1 to route-3
======================================

Runs route-1 and route-2 took the placed database of place-6 through the
clock tree, routing and the ECO round, as trials of the stage scripts.
Run route-3 is the first run of the whole flow by ``make``, from synthesis
to GDS (its placement is place-7). Figures are from the flow's own timing
stage unless a row says otherwise, with parasitics extracted from the
routed database, propagated clocks, 5% OCV and the specification's
uncertainty.

.. list-table::
   :header-rows: 1

   * - stage of route-3
     - setup slow (ns)
     - hold fast (ns)
     - hold slow (ns)
     - note
   * - placement, ideal clocks
     - +1.210
     - -0.104
     - -0.327
     - before the tree
   * - clock tree, repaired
     - +0.634
     - +0.055
     - +0.229
     - placement wire estimate
   * - global route, repaired
     - +0.111
     - -0.012
     - +0.223
     - global-route estimate
   * - detailed route
     - +1.054
     - +0.022
     - +0.182
     - extracted, 0 router violations
   * - ECO
     - +1.054
     - +0.048
     - +0.207
     - extracted
   * - mode func
     - +1.054
     - +0.048
     - +0.207
     - final database
   * - mode shift (40 ns)
     - +6.064
     - +0.048
     - +0.207
     - final database

Setup at global route reads about 0.9 ns worse than after extraction,
because the global-route estimate overstates the long nets to the SRAMs.

Worst setup path in mode func (slow corner), the enhanced link's ready
input at 65% of the period into the clock gate of the queue's head
register::

    edec_llr_ready (input delay 7.384 ns) -> buf_1, inv_1, nor2_1, inv_1, a22oi_1
    -> u_demap/enhanced_queue/head_gate.u_cell/GATE (sg13g2_slgcp_1)
    data arrival 11.505 ns, required 12.558 ns              slack +1.054 (MET)

Worst hold path in mode func (fast corner), a scan connection between
neighbouring flops::

    u_demap/released_priors_i[19]/Q -> u_demap/distribution.group[0].group_step/SCD
    data arrival 1.147 ns, required 1.100 ns                slack +0.048 (MET)

Clock trees after extraction (mode func, slow corner):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean latency (ns)
     - spread (ns)
     - SRAM clock lead over the mean (ns)
   * - core_clk
     - 4,891
     - 2.371
     - -0.151 to +0.156
     - 0.798 to 0.913
   * - cell_clk
     - 490
     - 0.695
     - -0.010 to +0.009
     - no SRAM

What the trials showed
----------------------

Route-1 met mode func (setup +0.879 ns, hold +0.054 ns after the ECO), but
36 SRAM data pins ended over their 0.595 ns slew limit at the slow
corner, the worst at 1.146 ns behind a size-1 wire buffer from placement,
and mode shift missed setup by 15.4 ns. The resizer in the placer's
timing-driven passes had strung ``scan_en``'s 5,400 loads on one chain of
over a hundred size-1 buffers. The same trial also showed a hold miss of
-0.549 ns from ``scan_en`` into ``core_clk`` registers, which came from
timing the port against both clocks.

Route-2 kept size-1 buffers out of repair after placement and repaired with
a fifth of each limit in hand. It ended detailed routing with 9 electrical
misses (6 SRAM pins at up to 0.64 ns, 3 fanout), and its ECO left 3 pins at
0.61 ns. Repair in the ECO had read those slews from the global-route
estimate. Upsizing the drivers against the extracted parasitics first
cleared all of them on the same database.

Route-3 adds the ``scan_en`` tree, ends every chain on a flop with a reset,
puts a diode beside each SRAM pin and each gate that an SRAM drives, and
upsizes slew drivers in the ECO. Its ECO found 14 electrical misses, upsized
4 drivers, added 17 cells and rerouted 38 nets. One fanout of 9 remained
in OpenROAD's count, which takes antenna diodes as loads. The sign-off
electrical check, which counts them as capacitance only, passed every item.

Run times of route-3 at four threads: clock tree 9 minutes, global route
12, detailed route 68 (with three antenna rounds), ECO 68 (three antenna
rounds again), final, views and timing 10.

Sign-off of route-3
-------------------

``make signoff`` ran the sign-off command on the final database and GDS of
route-3 with ten cores. It ended in SIGNOFF PASS with 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable) in 55 minutes,
most of it in drc and lvs. The drc check ran the kit's main rules only, and
the density rules were not run. The figures are in signoff.csv. Others from
the same run:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - IR drop, static, each rail fed over its 47 TopMetal1 pins
     - 0.064% on VDD, 0.115% on VSS
   * - utilization after routing
     - 53.5% (60,008 placed cells, 0.876 mm2, without fill)
   * - clock-pin slew at the typical corner
     - 80.6 ps at most, against 150 ps
   * - port register skew, core_clk, slow corner
     - 0.156 ns, against 0.5 ns
   * - signal wire length
     - 3.03 m
   * - power, workload run, typical corner
     - 55.5 mW

The own checks that followed all passed: latency 13 cycles, four-state on
the RTL, the synthesized and the final netlist, scan shift through all
eight chains of the final database, no TopMetal2 shape, the IHP against
sky130 comparison, and the kit comparison of the RTL.
