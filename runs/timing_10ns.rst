Timing at 10.00 ns, runs reading-1.2-10ns and place-100mhz
==========================================================

Two readings tell the timing work of release 2.0 where it starts. Both use
constraints/dmap.sdc at 10.00 ns with the decoder links' outside delays in
ns (7.384 ns east, 4.544 ns north), mode ``func``, the slow corner with 5%
OCV and 0.300 ns of setup uncertainty, and scripts/timing_classes.tcl
(``make timing-classes``), which sorts every failing setup endpoint by cause
and also counts those that pass by less than 0.5 ns. Neither reading
changed the design. The script stops with an error, and writes no report,
on a missing database or SPEF, a SPEF that leaves a routed net unannotated,
a class pattern that matches no name, or failing endpoints that do not add
up to the timer's WNS and TNS. Each of the first three was tried once on a
copy of its input.

Run reading-1.2-10ns times release 1.2's routed database (the ECO level's
final database of run release-1.2, whose final DEF equals record-1.2's) with
the parasitics that the sign-off run of release-1.2 extracted at the slow
corner, and propagated clocks. All 53,965 routed nets are annotated. With
the release's own constraints at 11.36 ns, the same script and database give
WNS +0.927 ns, the sign-off figure of release 1.2 (+0.926836 ns), so the
reading times the layout as sign-off did::

    make timing-classes TIMING_ODB=.../dmap_eco1/6_final.odb \
        TIMING_SPEF=.../signoff/dmap_eco1/parasitics/slow_1p08V_125C.spef

Run place-100mhz is ``make place THREADS=4`` on this commit's sources:
ECO 1 folded into the RTL, synthesized at 10.00 ns (the mapping's delay
target is 70% of the period, 7,000 ps) and placed with release 1.x's
floorplan and settings, with scan flops, clock gates and the placement
stage's repair. Clocks are ideal and wires are estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - reading-1.2-10ns (routed, extracted)
     - place-100mhz (placed, ideal clocks)
   * - synthesized cells
     - 47,003 (release 1.2's ECO netlist)
     - 47,003
   * - standard cells
     - 54,725 final without fill
     - 53,330 placed
   * - setup WNS, slow corner
     - -0.392 ns
     - -0.109 ns
   * - setup TNS, slow corner
     - -0.723 ns
     - -34.470 ns
   * - failing endpoints
     - 3 of 12,513
     - 352 of 12,220
   * - hold WNS, fast corner
     - not read
     - -0.105 ns (before the tree and hold repair)

Failing endpoints by class
--------------------------

A path takes the first class that fits it, in the order of the table: a
port of a link at either end, then SRAM read data, then a clock-gate enable,
then the lane and reducer stages by their registers.

.. list-table::
   :header-rows: 1

   * - class
     - reading-1.2-10ns: failing, worst, total (ns)
     - passing by under 0.5 ns
     - place-100mhz: failing, worst, total (ns)
     - passing by under 0.5 ns
   * - east link
     - 3, -0.392, -0.723
     - 6, worst +0.051
     - 0
     - 4, worst +0.211
   * - core link
     - 0
     - 0
     - 0
     - 0
   * - macro reads
     - 0
     - 66, worst +0.445
     - 352, -0.109, -34.470
     - 0
   * - clock-gate enables
     - 0
     - 0
     - 0
     - 0
   * - distribution fan-out
     - 0
     - 0
     - 0
     - 0
   * - square
     - 0
     - 0
     - 0
     - 0
   * - reliability product
     - 0
     - 0
     - 0
     - 0
   * - reducer merge
     - 0
     - 29, worst +0.093
     - 0
     - 0
   * - other
     - 0
     - 0
     - 0
     - 0

The enhanced queue's head clock gate fails in reading-1.2-10ns too, at
-0.082 ns, but it counts as east link because its path starts at
``edec_llr_ready``.

Worst paths
-----------

East link, reading-1.2-10ns. The ready input reaches the enhanced queue's
``reserved`` count through the input buffer and five gates, and the NAND2
right behind the buffer drives 74 fF::

    clock network delay (propagated)              2.492    2.492
    input external delay                          7.384    9.876 ^
    input14937/X (sg13g2_buf_1)                   0.317   10.211 ^
    u_demap/enhanced_queue/_0587_/Y (nand2_1)     0.734   10.951 v
    _0589_/Y (nor2_1)                             0.320   11.289 ^
    _0590_/Y (nor2b_1)                            0.307   11.597 ^
    _1146_/Y (nand2b_1)                           0.155   11.753 v
    _1147_/X (xor2_1)                             0.174   11.927 v
    reserved[3] D, clock 12.210, uncertainty -0.300, setup -0.375
    data required 11.535, slack -0.392

Macro reads, place-100mhz. With ideal clocks the 2048x64 macro's read
data arrives 9.472 ns after the edge and meets the capture flop at the
macro pins with 1 ps of wire::

    u_window_0_low.u_macro/A_DOUT[23]             9.472    9.472 ^
    u_read_select/window_word[0][23] D            0.001    9.473 ^
    clock 10.000, uncertainty -0.300, setup -0.336
    data required 9.364, slack -0.109

Reducer merge, reading-1.2-10ns, passing at +0.093 ns. A lane's metric
register fans out to the reducer's compare tree (1.232 ns clock-to-output
into 213 fF), and the path then takes 19 cells, five of them buffers that
placement added, into ``level[3].group[1].best_out``.

East link, place-100mhz, passing at +0.211 ns: the same gates as in the
routed path, where placement has put a buffer behind the NAND2, which then
takes 0.177 ns.

Clock tree and global route
---------------------------

Run groute-100mhz took place-100mhz's database on through the clock tree
and global route (``make groute THREADS=4``), again with release 1.x's
settings. The stages' own slack reports, before and after each stage's
repair (slow corner setup, fast corner hold, propagated clocks, placement
estimate after the tree and global-route estimate after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns)
     - hold WNS, TNS (ns)
   * - clock tree, before repair
     - -0.111, -0.111
     - -0.065, -0.869
   * - clock tree, repaired
     - +0.159, 0
     - +0.051, 0
   * - global route, before repair
     - -0.356, -2.933
     - -0.272, -9.568
   * - global route, repaired
     - +0.002, 0
     - +0.016, 0

Global route ends with no overflow on any layer (Metal2 27%, Metal3 28%).
The tree gives the SRAMs a lead of 0.79 to 0.87 ns over the register mean
at the slow corner, as in release 1.1, and the SRAM reads then pass. Every
worst path after the tree is ``edec_llr_ready`` into the enhanced queue:
``reserved[3]`` at +0.159 ns after the tree, and the queue's head clock gate
at +0.002 ns after global route, whose clock arrives 0.92 ns ahead of the
3.307 ns mean that the port budget counts from. These are estimates. The
same ready path reads +0.211 ns on the placed database with ideal clocks and
-0.392 ns on release 1.2's routed and extracted database.

Reading
-------

Release 1.2's layout misses 10.00 ns on the east link alone. The three
failures are ``edec_llr_ready`` into the enhanced queue's ``reserved`` count
and into its head clock gate. The ready input passes six cells, and the
capture registers are clocked 0.28 ns ahead of the mean arrival that the
port budget counts from. Of the 2.616 ns inside, the early capture clock
leaves 2.334 ns, and the path takes 2.726 ns with uncertainty and setup.
The plan's remedy stands: one gate level behind each link input, no link
input on a clock-gate enable, and the link's flops at the east edge with a
clock near the mean.

Every register-to-register path of release 1.2 passes at 10.00 ns. The plan
expected those with under 1.32 ns of slack at 88 MHz to fail, but release
1.2's routed paths had more, apart from the east link. The nearest are the
reducer's last compare level (+0.093 ns) and the rest of the enhanced
queue's ready logic (+0.051 ns). The SRAM reads pass at +0.445 ns, carried by
release 1.1's macro clock lead of 0.78 to 0.85 ns over the register mean.

The placed design fails on the SRAM reads alone, because ideal clocks give
the macros no lead. All six 2048x64 macros fail by 0.09 to 0.109 ns (224
window and 128 enhanced-prior capture flops), and the 1024x64 core priors
pass. After the tree, whose script gives the macros their lead, they pass
(groute-100mhz). At placement the east link passes by +0.211 ns with ideal
clocks. The routed reading shows that the tree's skew at the
capture registers and the wire load behind the NAND2 take that margin and
more.

So the grade is decided by the east link and then by the macro lead and the
reducer's compare tree, not by the register paths as a whole. With the clock
tree built, the folded sources on release 1.x's settings come within 2 ps
of 10.00 ns at global route, and the east link's ready path into the
enhanced queue is again the worst. The placement's hold misses are those of
every placement before the tree and hold repair, and were not read further.

Not read: hold at the fast corner on release 1.2's database, mode
``shift`` at 10.00 ns (its period stays 40 ns), and groute-100mhz's
failing paths by class, since the script reads placement estimates and not
the global route's. Nothing of release 2.0 was routed in detail.
