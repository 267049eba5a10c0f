.. ----------------------------------------------------------------------
.. r25-spare-cells.rst  Spare cells and the metal-only guard revision
.. ----------------------------------------------------------------------

==================================================================
r25 and r26: spare cells, metal-only guard revision, release 1.4
==================================================================

Release 1.3 left the base revision without spare cells, so the guard
revision, which waits for the payload operator's approval, would have needed
a full new mask set. Runs r25 add a spare stage to the base revision and
implement the guard again as a change of the interconnect alone, on those
spares (specification, section 18). Run r26 is the release run of release
1.4.

Spare stage
-----------

The stage runs between placement and the clock tree, on the held placement
of release 1.3. Its islands and the reach of their cells from the anchor,
from ``reports/spares.rpt``, are listed below.

.. code-block:: text

   island      anchor x  anchor y spares  ties  reach um
   scheduler     1220.8     943.8     91    23      75.3
   fifo          1221.8     856.8     30     7      25.4
   root          1323.0    1017.3     46    11      25.3
   regs          1213.5     761.6     69    17      55.5
   host          1438.4     108.8     34     8      24.0
   lanes01       1547.4     726.2     30     7      23.8
   lanes23       2139.5     734.4     30     7      24.1
   lanes45       1711.7    1262.1     30     7      27.6
   lanes67       2167.1    1248.5     30     7      24.4

The floorplan check counted 390 spares in nine islands against the
specification's table. It failed on a copy of the placed DEF with the fifo
island's 37 cells taken out:

.. code-block:: text

   FAIL  every scan flop in a chain         spare_root_sym_clk_flop_2, spare_scheduler_sym_clk_flop_0, ...
   FAIL  chains whole, by domain, ends      chain 1 does not reach scan_out[1]
   FAIL  spare counts by island and master  14 mismatched: fifo/a21oi_1 0 of 2, fifo/and2_1 0 of 2, ...
   FAIL  island fifo missing                none of its 30 spares
   4 failed

The base revision's PINS section has the digest of release 1.3's, built
again from commit c6e8df8 in this run (``-: OK`` from ``make base-pins``),
so the pins are equal. The scan flush passed on the final netlist with the
new chains (216, 235, 221, 214, 210, 218 and 204 sym_clk flops, and 109
hclk flops).

Three layouts came before the one released. The first placed the host
island's spares in the host band only, and the guard's read-back gates from
there gave the guard revision -2.91 ns of setup slack at ss, with 3.4 ns
slews on the nets that crossed the south macro row (review finding M-6). The
regs island beside bhp_regs's register file followed. The second anchored
the scheduler island at the median of all scheduler registers, 70 um north
of the decision, and the guard revision's path from ``phase[1]`` to the
underflow counter through two spares had +0.007 ns at ss (flow figure); the
island moved to the decision registers. The third had a tie cell and its
net under one name, which sign-off's netlist reader refused; the nets were
renamed and the layout was otherwise unchanged.

Base revision before and after
------------------------------

The base revision's figures of release 1.3 (r24) and of release 1.4 are
listed below. The release 1.4 figures come from the sign-off runs with
``--record`` on the layouts of commit 54ad827, which run r26 built again.

==================================  ===================  ===================
Figure                              Release 1.3 (r24)    Release 1.4 (r25)
==================================  ===================  ===================
Setup at ss, extracted              +1.216 ns            +1.449 ns
Hold at ff                          +0.125 ns            +0.074 ns
Static drop (estimate)              1.57 %               1.57 %
Idle against full load              10.02 %              10.90 %
Utilization (sign-off)              46.91 %              47.13 %
Placed cells, fill and taps aside   23,608               24,408
Cell area                           214,417 um2          224,568 um2
sym_clk sinks, hclk sinks           1,464 and 105        1,518 and 109
sym_clk skew at ss (own report)     0.282 ns             0.292 ns
Longest chain                       210                  235
==================================  ===================  ===================

The worst setup path stays in the lanes (``u_lane[4].symbol[2]`` to
``u_lane[4].accumulator_imag[19]``, against ``u_lane[0]`` in release 1.3).
The path classes of the specification, section 17.3, with sign-off's
parasitics (``make path-table``) moved as listed below.

========================================  ==========  ==========
Class                                     r19         r25
========================================  ==========  ==========
lane multiply-accumulate                  +1.215      +1.449
held address to the counters              +1.515      +2.150
decision to underflow and interrupt       +1.976      +2.037
SRAM port 0 to the host response (half)   +1.798      +1.901
FIFO read to the lane symbol (half)       +2.114      +2.195
decision to SRAM address and occupancy    +3.268      +2.914
accumulator to ``vec_data``               +3.141      +3.398
coefficient read to the lane (half)       +4.477      +4.336
========================================  ==========  ==========

The worst hold path is now a scan path from a spare flop,
``spare_lanes23_sym_clk_flop_0/Q`` to ``u_lane[3].symbol[12]/SCD``, at
+0.074 ns. The idle ratio rises with the 54 spare sym_clk flops, which are
clocked in every cycle.

Guard revision on spares
------------------------

The ECO script took 57 spares: 42 gates, six buf_8 for slew and nine flops
(``reports/eco_mapping.rpt``). The lines below show its first and last
entries and its summary.

.. code-block:: text

   guard gate                         master     spare                                  um
   guard_write_0                      mux2_1     spare_regs_mux2_1_9                  15.2
   ctrl_other                         or4_1      spare_regs_or4_1_1                  901.0
   guard_set                          or4_1      spare_regs_or4_1_0                   12.4
   lane_enable_7                      or2_1      spare_root_or2_1_14                  11.8
   buffer of u_regs.guard[0]          buf_8      spare_regs_buf_8_6                   14.1
   buffer of dwell_enable             buf_8      spare_scheduler_buf_8_3               2.7
   u_regs.guard[0]            spare_regs_sym_clk_flop_0        _19427_/X
   u_scheduler.guard_count[3] spare_scheduler_sym_clk_flop_4   _19427_/X
   gates 48, registers 9, nets routed anew 99, nets extended 17

The distance is from the median of a gate's taps. ``ctrl_other`` reads the
AHB hold registers in the host band and feeds the serve term in the regs
island, so its median lies between them; its inputs are read from copies
behind the hold registers' repeaters in the lane band. The first mapping
used a nor4_1 there, whose output rose in 0.79 ns at ss against the limit of
0.75 ns; the or4_1 and the serve term's nor2_1 replaced it. All nine
registers share the reset source of bhp_regs and the scheduler, the output of
the reset synchronizer's bypass multiplexer.

The route of the 116 changed nets took 2 s. Sign-off's frozen check then
gave:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
         fail layer/met4: 4 changes: net1326 (M3M4_PR_R new at 1206.06 767.38), net1348 (M3M4_PR_R new at
         1224.88 774.18), net3377 (M3M4_PR gone from 1188.18 1212.78), net860 (M3M4_PR new at 1235.71 771.46)

net3377 is the dwell counter enable, which lost three loads to the guard's
AND gate and was routed anew on met1 to met3; its 158 um of met4 went with
it. The other three are copies of the AHB hold registers' outputs, which
cross the south macro row on met4 and gained branches to the regs island.
Congestion did not force this. The global route left two gcells in the
regs island one track over (capacity 5, usage 6, on the guard's own nets),
and the detailed route ended with 0 violations. The cause is that these
nets' base routes run on met4 where the guard taps them or moves their
loads. A trial route with the
top layer at met3 removed the met4 of all ten changed nets that had any,
because the router draws anew every net with wire above the top layer.
met4 therefore left the frozen layers, with that reason in the sign-off
configuration (specification, section 18.5). The held-wiring check passed on
every other net:

.. code-block:: text

   HELD WIRING PASS 26647 held nets identical, 116 changed nets skipped (12.5 s)

It failed on a copy of the guard DEF with one met4 segment of a clock net
moved by 0.14 um:

.. code-block:: text

   clknet_0__00578_: met4 segment (1254420 896580)-(1254420 927515) missing, met4 segment (1254420 896580)-(1254420 927655) added
   HELD WIRING FAIL 1 differing, 0 missing, 0 new, 0 other, of 26647 held nets (9.9 s)

The GDS layer XOR listed the changed masks and passed:

.. code-block:: text

   70/44   via3.drawing              130216          130217            0               0        0.5200            0      yes
   71/20   met4.drawing              101795          101793            0               0       48.9657            0      yes
   GDS LAYERS PASS: changed layers: 67/44 (mcon.drawing), 68/20 (met1.drawing), 68/44 (via.drawing), 69/20
   (met2.drawing), 69/44 (via2.drawing), 70/20 (met3.drawing), 70/44 (via3.drawing), 71/20 (met4.drawing)

It failed on a copy of the guard GDS with one cell (an antenna diode) moved
by one site, made by ``tests/cases/move_one_cell.py``:

.. code-block:: text

   GDS LAYERS FAIL: changed outside mcon to met5: 64/5 (nwell.label), 64/16 (nwell.pin), 64/20 (nwell.drawing),
   ... 66/44 (licon1.drawing), 67/5 (li1.label), 67/16 (li1.pin), 67/20 (li1.drawing), ... 236/0 (boundary)

A first sign-off run counted two cells removed. Two tie nets had lost every
load and were destroyed, and a tie cell without connections drops out of
the netlist. The ECO now keeps such a net on its tie cell, and the frozen
check counted 0 cells added, moved, removed and resized.

The ECO netlist was proved equal to the patched RTL (``make eco-equiv``,
exit 0, registers free and not paired by name), and sign-off's equiv and rtl
checks passed. The guard testbench passed on the patched RTL and, in
sign-off's gate-level runs, on both netlists, with GUARD of 0, 1 and 15 in
its guard run.

Guard paths against release 1.3
-------------------------------

``make eco-guard-paths`` times the paths through the guard's cells, one
corner a session, with the finish stage's extraction. The same script ran on
release 1.3's guard revision, built again from commit c6e8df8, with its 51
ECO cells before repair. The worst paths are listed below.

======  =====  ================  ================  =========================================
Corner  Check  Release 1.3       Release 1.4       Worst path in release 1.4
======  =====  ================  ================  =========================================
ss      setup  +1.667 ns         +1.042 ns         ``u_coef2`` port 0 read to
                                                   ``u_regs.response_data[11]``
ff      hold   +0.279 ns         +0.220 ns         ``guard_active`` spare's Q to its scan
                                                   successor
======  =====  ================  ================  =========================================

The read-back path loses 0.63 ns at ss against release 1.3, which placed
its gate beside its taps, because the a21o spares lie 104 to 121 um from
them. The
guard revision's sign-off setup slack is +1.142 ns at ss and its hold slack
+0.073 ns at ff, the latter on the base's spare scan path above.

Release run
-----------

``make release`` ran from a clean checkout of commit 989a37f with an empty
HOME, after the figures of the three levels had been recorded with
``--record``. It took 25 minutes, with the three sign-off runs side by side
at five threads each (run r26).

.. code-block:: text

   build/sifnos_bhp/final.def: OK
   -: OK
   build/sifnos_bhp_100/final.def: OK
   SIGNOFF PASS sifnos_bhp_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS sifnos_bhp_100: 30 passed; not applicable: lock, frozen, levels, faults

The three digest lines are the base DEF of release 1.4, the base's PINS
section against release 1.3's, and the grade's DEF of release 1.3. Every own
check of the three levels passed, the held-wiring check and the GDS layer
XOR among them. The lock check had nothing to compare in the clean
checkout, which has no lock beside it. The guard DEF equals the one built in
the working copy. The hand-off views of both 80 MHz revisions were built
again and passed their checks.

==================================  ==============  ==============  ==============
Figure                              Base            Guard           Grade
==================================  ==============  ==============  ==============
Setup at ss, extracted              +1.449 ns       +1.142 ns       +0.961 ns
Hold at ff                          +0.074 ns       +0.073 ns       +0.112 ns
Static drop (estimate)              1.57 %          1.57 %          0.89 %
Idle against full load              10.90 %         10.93 %         8.04 %
Utilization                         47.13 %         47.13 %         49.03 %
Placed cells                        24,408          24,408          36,606
Mutants, all and control            29/30, 19/20    29/30, 18/20    30/30, 18/20
Cells added, moved, removed         \-              0, 0, 0         \-
==================================  ==============  ==============  ==============

Not checked
-----------

No hold repair was needed, so the delay cells and the hold branch of the
repair rule were not exercised. The repair rule's slew estimate comes from
the placement, not the extraction. The spare flops' data inputs are tied
low and their outputs drive only the scan chain, so no test reaches their
function until a change uses them; the scan flush covers their shift. The
guard revision's testbench is not held to 10 ns, as in release 1.3.
