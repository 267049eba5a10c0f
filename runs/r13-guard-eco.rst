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

1. Matching by function, patched inside the cones. A script matched every
   net of the new netlist to a net of the base database by structure, by a
   proof over small cones, or by random simulation, and patched the changed
   sinks' cones where they first differ. It planned 209 cells (nine flops)
   and the layout added 316 with repair. The guard run of the testbench
   failed on the ECO netlist (``vec_lit`` 0 after a step period where 0x3c
   was due, at 116,325 ns), and sign-off's equivalence found 89 registers
   and 7 SRAM inputs whose next state differs from the synthesized netlist.
   Nets matched by simulation alone (402) had been taken as equal. The
   script was not kept.
2. The same matching without the patches, copying each changed sink's cone
   down to matched nets. The script's own check still found 8 sinks wrong,
   so the edits were not laid out.
3. The whole cone of every changed sink, ``eco/cone_copy.py``. A sink (a
   register's data or enable pin, a clock gate enable, an SRAM input or an
   output port) is changed when its cone in the new netlist reaches a new
   register, since the guard's logic is the only change. Its whole cone
   down to registers, ports and SRAM outputs is copied, and base cells left
   driving nothing are swept. An SRAM pin keeps its held driver, whose input
   takes the new cone. The new cells are placed at the mean place of their
   neighbours with every base cell locked, and repair may size and buffer
   only what the ECO touched.

Result
------

The third attempt is the ECO that is kept. Its figures are listed below,
from the ECO's report and the flow's final reports of commit f90c6a7.

================================  ==========
Figure                            Value
================================  ==========
Changed sinks                     232
New flops                         9
Cells copied                      1,043
Base cells swept                  827
Diodes laid again by their names  6
Repair buffers and resized cells  1,399 added
Cells added, with 37 diodes       2,498
Cells moved                       0
Cells added or moved, sign-off    2,461
Setup at ss, flow                 +0.777 ns
Hold at ff, flow                  +0.127 ns
Router markers, antenna           0, 0
================================  ==========

Repair found 958 slew and 532 capacitance violations on the copied nets,
whose cells come at the drive strengths of synthesis, and inserted 1,100
buffers for them, and 458 more for setup. The new flops take the clock leaf
of the nearest flop of their own module and join scan chain 2, which grows
from 210 to 219 flops.

The ECO netlist passes every run of the guard revision's testbench on gates
from three random starts and from all ones (sign-off gatesim, 24 of 24), is
proved equal to the synthesized netlist register by register (sign-off
equiv), and the equivalence job proves it equal to the patched RTL (full
proof, mode replace, registers free). The frozen check holds placement,
clock tree, pins and outline with 830 names excepted (the 821 swept cells
and the nine new flops), and the own grid check finds every supply wire
of the base unchanged.

The 300-cell budget is missed by a factor of eight. The first attempt
shows that about 200 cells would do when the changed logic is patched where
it first differs, but a patch must be proved, not simulated, and no tool of
the flow computes such a patch. The miss stands in ``signoff/pending`` with
its figure.

Sign-off of the guard revision
------------------------------

The whole sign-off run of the guard revision on this layout (r14, with
``--record``, 37 minutes at 8 threads) passed every check but two. The lines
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
added either, which is why its 2,461 is 37 below the ECO report's 2,498. The
cell budget stays open. Mutants on the guard revision: 29 of 30 and 18 of 20
in control logic, with the survivors ``running`` never reset and
``guard_active`` inverted (spec section 16.7). The drop was 1.57 % on VDD and
1.30 % on VSS, as in the base (estimates).
