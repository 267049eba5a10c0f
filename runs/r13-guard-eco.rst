.. ----------------------------------------------------------------------
.. r13-guard-eco.rst  Switching guard ECO on the routed base database
.. ----------------------------------------------------------------------

=================================================
r13: the switching guard as an ECO on the base
=================================================

The guard revision's RTL (eco/rtl.patch) adds nine flops and about 31 logic
cells by synthesis of the changed modules alone. The ECO starts from the
routed base database of r12 and must leave its SRAMs, clock tree and grid as
they are, with at most 300 cells added or moved. Synthesis of the whole
patched RTL gives 304 cells more than the base and re-maps parts of the lane
arithmetic, so the synthesized netlist cannot replace the base's: only the
logic whose function changed is copied. Net and gate names of the two
netlists differ, register names match. Three ways of finding that logic were
tried.

Attempts
--------

1. Matching by function, patched inside the cones. A first version of
   ``eco/netlist_diff.py`` matched every net of the new netlist to a net of
   the base database by structure, by a proof over small cones, or by random
   simulation, and patched the changed sinks' cones where they first differ.
   It planned 209 cells (nine flops) and the layout added 316 with repair.
   The guard run of the testbench failed on the ECO netlist (``vec_lit`` 0
   after a step period where 0x3c was due, at 116,325 ns), and sign-off's
   equivalence found 89 registers and 7 SRAM inputs whose next state differs
   from the synthesized netlist. Nets matched by simulation alone had been
   taken as equal, and one real difference showed in about 1 of 4,096
   patterns.
2. The whole cone of every changed sink, ``eco/cone_copy.py`` (commit
   f90c6a7). A sink (a register's data or enable pin, a clock gate enable, an
   SRAM input or an output port) is changed when its cone in the new netlist
   reaches a new register. Its whole cone down to registers, ports and SRAM
   outputs was copied and the base cells left driving nothing were swept. It
   copied 1,043 cells, repair added 1,399 buffers and resized cells on the
   copied nets, and sign-off counted 2,461 cells added (r14). The netlist was
   proved equal to the patched RTL.
3. Matching by function with every decision proved, the present
   ``eco/netlist_diff.py``. A match or a patch is taken only when it is proved,
   by enumeration up to 20 sources and by decision diagrams beyond. A failed
   proof feeds its counterexample back into the simulation, and every sink
   of the edited database is checked again at the end. An SRAM pin, a port
   and a hold buffer keep the base's buffer in front of them. This ECO is
   the one kept.

Result
------

The figures of the third attempt are listed below, from the ECO's reports and
the flow's final reports of the commit that took it.

===================================  ==========
Figure                               Value
===================================  ==========
Changed sinks                        190
Patches inside the cones, proved     13 (50 refused by the proof)
Cells planned, of them flops         588, 9
Repair buffers                       84
Cells added, of them antenna diodes  674, 1
Cells removed                        430
Cells moved or resized               0
Cells added or moved                 673
Setup at ss, flow                    +0.978 ns (base +0.980)
Hold at ff, flow                     +0.128 ns (base +0.129)
Router markers, antenna              0, 0
===================================  ==========

Of the new netlist's 20,320 nets, 4,201 matched by structure and 12,197 by a
proved function. 300 nets and 119 sinks, mostly in the lane datapaths, were
matched by simulation alone and are covered by the equivalence proof of the
finished netlist. The new flops take the clock leaf of the nearest flop of
their own module and join scan chain 1, which grows from 210 to 219 flops.

The 300-cell budget is missed. Most of the excess is the FIFO occupancy
counters: their 64 changed sinks cost about 300 cells, because no single net
of the base database can take the new consume term, so their adders are
copied. The miss stands in ``signoff/pending`` with its figure.

Sign-off of the whole-cone ECO
------------------------------

The whole sign-off run of the guard revision on the layout of the second
attempt (r14, with ``--record``, 37 minutes at 8 threads) passed every check
but two. The lines
below are from its report, with the passed items left out::

  FAIL  frozen       5 of 6 items passed, 442 s
          fail listed: 6 frozen.except names that match no change:
          ANTENNA_22, ANTENNA_26, ANTENNA_28, ANTENNA_59, ANTENNA_60 and 1 more
  FAIL  goals        7 of 8 items passed, 0 s
          fail eco_cells: 2461 (at most 300)
  figures: bench_guard_hold_periods=15 synth_cells=17604
  setup_slack_ns=0.82592 hold_slack_ns=0.1002 eco_cells=2461

Antenna repair lays six diodes again under the names they had in the base,
and the frozen check counts such a diode as unchanged, so the ECO's list of
exceptions no longer names them. The frozen check counts no antenna diode as
added or removed either, which is why its 2,461 was 37 below that ECO
report's 2,498. The clean-checkout run r15 of commit b03ab17 repeated these
results with the release bars: the base revision gave SIGNOFF PASS and the
guard revision failed only the cell budget. Mutants on the guard revision: 29 of 30 and 18 of 20
in control logic, with the survivors ``running`` never reset and
``guard_active`` inverted (spec section 16.7). The drop was 1.57 % on VDD and
1.30 % on VSS, as in the base (estimates).

Release runs
------------

Run r16 was ``make release`` from a clean checkout of commit 14b2b52, with an
empty HOME: both revisions rebuilt to GDS with their views, the sign-off
command with its release bars on each, side by side at 6 threads a revision
(24 GB of memory at the peak, 48 minutes), and every own check. The lines below are
from its reports, with the passed items left out::

  SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen,
  levels, faults
  FAIL  goals        7 of 8 items passed, 0 s
          fail eco_cells: 673 (at most 300)
  figures: synth_cells=17604 cell_area_um2=2.1652e+05 setup_slack_ns=1.2143
  hold_slack_ns=0.12448 eco_cells=673
  SIGNOFF FAIL sifnos_bhp_eco (not signed off): 30 passed; failed: goals;
  not applicable: lock, levels, faults

The lock check found no locked copy beside the clean checkout, which the
project's own checkout has. Under the release bars an open item fails, so
the guard revision's verdict is FAIL where a plain run gives OPEN. The base
revision's layout and figures are those of r12 and r15. The guard
revision's drop was 1.57 % on VDD and 1.30 % on VSS (estimates), its mean
sym_clk arrival at ss 3.15 ns, and its mutants 29 of 30 and 18 of 20. Every own
check of both revisions passed: scan flush, four-state, gate enables, idle
power (10.22 % and 10.40 %), clock tree report, feed points, floorplan, the
guard revision's grid, frozen list and equivalence job (EQUIVALENT), and the
view checks of both.
