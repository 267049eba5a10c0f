.. ----------------------------------------------------------------------
.. r27-compact-derivative.rst  First floorplans of the compact derivative
.. ----------------------------------------------------------------------

======================================================
r27: compact derivative, floorplan and first sign-off
======================================================

The compact derivative ``sifnos_bhp_compact`` is the base revision in a die
of at most 3.80 mm2 (specification, section 19). Its floorplan, with the
channel budget, was written into the specification before the first
layout. Runs r27 are its first two floorplans, made from commit d815cf6
and its successors up to 7266925, which changed only settings and checks.

Floorplan 1: the row rule
-------------------------

The core of 2,437.08 x 1,523.20 um is the widest that the aspect limit of
1.6 and the die area allow. The floorplan script stopped before placing a
macro:

.. code-block:: text

   Error: floorplan.tcl, 121 macro rows need 2442.4 um, the core is 2437.1 um wide

The script's rule counted a full macro gap of 60 um east of the last macro,
while the derivative leaves 54.6 um there. The east region holds the east
pins and their buffers, which need a few rows, not a gap. The rule's east
region became a setting, 60 um for the base and the grade and 54 um for the
derivative. The base's and the grade's routed DEFs were built again after
the change and kept their digests (``make def-digest`` and
``grade-def-digest``: OK).

Floorplan 2: host band folded
-----------------------------

The host band folds into the lane band, a south channel of 63.3 um stays
for the south row's port-0 pins, and u_dwell moves west over the FIFO
columns. The floorplan report gave the outline below.

.. code-block:: text

   core           2437.08 x 1523.20 um
   die            2457.32 x 1544.96 um
   aspect         1.600
   cell area      198826 um2 (taps included)
   taps           22138
   utilization    56.65 %

The placer put the AHB front end into the south channel beside its pins,
under the clock gap, and bhp_regs above the gap in the lane band. The
specification had the front end in the lane band, so its band table was
corrected, and the floorplan check lets the host island follow the front
end. The global route at placement and in the routing stage ran at most one
track over the adjusted capacity, on one and then two gcell edges, with free
tracks on each (GRT-9010), against six and five in the base's route. The
edges lay at the mouth of the clock gap beside the front end:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:15 usage:16 congestion:1
       bbox = (1255.8000, 69.0000) - (1262.7000, 75.9000) on Layer -

Detailed routing left no marker, and no antenna violation remained after
repair. The flow's own timing after routing was +1.406 ns of setup at ss and
+0.084 ns of hold at ff. The sign-off command then gave SIGNOFF PASS (30
passed) on this layout. Its worst paths are listed below.

.. code-block:: text

   setup/func/ss_100C_1v60    1.5985 ns, u_lane[4].symbol[3]/Q to u_lane[4].accumulator_imag[27]/D
   hold/func/ff_n40C_1v95     0.10548 ns, spare_lanes23_sym_clk_flop_0/Q to u_lane[3].symbol[0]/SCD
   removal/func/ff_n40C_1v95  0.081118 ns, hresetn to u_ahb.hrdata[29]/RESET_B
   drop/VDD                   0.84044 %, 15.1 mV at u_fifo0.u_sram
   drop/VSS                   0.79144 %, 14.2 mV at u_fifo0.u_sram

The lane multiply-accumulate stays the worst setup path, as in the base.
The removal of hresetn at the AHB front end is the worst hold figure,
because the front end now sits beside the AHB pins. No third floorplan was
needed, since this one met every target.

Results
-------

The figures of the derivative against the base revision's of release 1.4
are listed below. Drop and power are estimates, because they rest on the
SRAMs' typical view.

=================================  ================  ================
Figure                             Base (r26)        Derivative (r27)
=================================  ================  ================
Die                                4.699 mm2         3.796 mm2
Utilization, routed (sign-off)     47.13 %           58.33 %
Setup at ss, sign-off              +1.449 ns         +1.599 ns
Hold at ff, sign-off               +0.074 ns         +0.081 ns
sym_clk insertion at ss, mean      3.10 ns           3.01 ns
sym_clk skew at ss and ff          0.29, 0.11 ns     0.34, 0.08 ns
Drop VDD and VSS (share 1.8/1.6)   1.57, 1.30 %      0.84, 0.79 %
Idle against full load             10.90 %           10.84 %
Full load, standard cells at tt    \-                34.8 mW
Placed cells                       24,408            24,690
Chains                             216 to 235, 109   216 to 217, 109
=================================  ================  ================

The own checks passed on the derivative: scan flush through all eight
chains, the four-state run, the gate enables, idle power, the clock tree
report, the feed points and the floorplan check. The placed netlist was
proved equal to the RTL, and the early sign-off on the placed DEF passed.

The floorplan check was seen to fail on bad derivative inputs, among them
a copy of the placed DEF with u_dwell moved 2.3 um east (``FAIL  u_dwell
east edge on u_fifo1's +2.32 um``), one with 84 flops moved from chain 0 to
chain 1 (``FAIL  chains of at most 300 0:133 1:301``) and one with a die
1,560 um tall (``FAIL  die area 3.833 mm2``). The base and the grade gave the
same lines as before the change.

Pictures
--------

The unit picture and the density picture ring the spare islands. The
density picture shows the lane clusters at 40 to 60 %, the bins of the AHB
front end in the south channel at up to about 80 %, and the channels
beside the SRAMs nearly empty.

.. image:: compact_final.png
   :width: 600
   :alt: Placed cells of the compact derivative by unit, with the spare islands ringed

.. image:: compact_final_density.png
   :width: 600
   :alt: Placement density of the compact derivative in 30 um bins

Not checked
-----------

The items of the base revision's list stand for the derivative too: metal
density, dynamic drop and the SRAMs' insides. The two mutants that survive
in the base (``u_scheduler.running`` never reset, and the FIFO gate enable
stuck at 1) survive here too, as the RTL and the testbench are the same.

Release run r28
---------------

Run r28 is the release run of release 1.5, ``make release`` from a clean
checkout of commit 64f5742 with an empty HOME. It took 28 minutes, with the
four sign-off runs side by side at four threads each. Its verdicts are
listed below.

.. code-block:: text

   SIGNOFF PASS sifnos_bhp_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS sifnos_bhp_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS sifnos_bhp_100: 30 passed; not applicable: lock, frozen, levels, faults

The digests held: the base's routed DEF is release 1.4's, its PINS section
release 1.3's, and the grade's routed DEF release 1.3's. The guard revision
rebuilt on the base and passed its frozen check, the held-wiring check
(26,647 nets identical) and the GDS layer XOR. Every own check of the four
levels passed, and every figure of the base, the guard revision and the
grade equals run r26's. The lock check was not applicable in the clean
checkout, which has no lock beside it. It passed in the working copy's run
r27, where the derivative's limits file equals the locked one.
