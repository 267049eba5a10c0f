.. ----------------------------------------------------------------------
.. r29-low-power-revision.rst  Power measures of the low-power revision
.. ----------------------------------------------------------------------

=================================================
r29: low-power revision, measures and sign-off
=================================================

The low-power revision ``sifnos_bhp_lp`` must take at least 15 % off the
base revision's 15.92 mW of standard-cell power on the workload run, to at
most 13.5 mW (specification, section 20). Runs r29 judged each measure by
the sign-off power check on a routed layout, since the flow reaches one in
about a minute here. They were made from the working tree between commits
f05d151 and b9fc7e2. The variants were built in scratch copies of it, each
with its own build folder, and the rows below say what each changed. The
measures that paid are in commit b9fc7e2 and its successors.

Before
------

The base revision's sign-off power check of release 1.5 (run r28) is summed
by instance group below, by ``scripts/power_groups.py`` from the check's
``instances.tsv``.

.. code-block:: text

   power_mw 100.43, macros 84.52, standard cells 15.92 (clock 3.22, sequential 3.55, combinational 9.14)

   group                                             cells  internal switching   total
   synthesized logic                                 15437     2.062     3.023   5.085
   rebuffer cells of the timed placement              5377     0.612     3.077   3.689
   clock: ungated sym_clk tree                         115     0.446     1.522   1.968
   flops: u_lane                                       832     1.380     0.379   1.759
   clock: u_lane_gate branch                           108     0.165     0.707   0.873
   flops: u_scheduler                                  125     0.491     0.005   0.496

Measures
--------

Each row below is one routed layout of the revision's RTL at the time, with
the sign-off power check's standard-cell power. The first row already has
the SRAM and register-file gates of the plan.

=====  ==============================================================  ========  =====  =====  =====
Step   Layout                                                          Cells mW  Clock  Seq.   Comb.
=====  ==============================================================  ========  =====  =====  =====
1      SRAM and register-file gates, the base's flow                   16.16     3.13   3.41   9.62
2      1 and the timed placement without its own buffering            15.60     2.95   3.59   9.07
3      2 and repair of failing paths only after the tree, with a       14.84     2.94   3.53   8.37
       downsizing pass that resized no cell
4      3 and the spare flops behind island gates                       14.36     2.65   3.32   8.39
5      4 at a placement density of 0.60                                14.00     2.60   3.38   8.01
6      5 with the clock trees built from clkbuf_2 to clkbuf_8          13.90     2.50   3.38   8.02
7      6 at a skew limit of 0.30 ns                                    13.73     2.32   3.38   8.03
8      7 and the scheduler's decision and entry gates                  13.18     2.06   3.07   8.04
9      8 with the base's core given, hold flops on the island gates,   13.30     2.21   3.06   8.04
       slew margins of 20 % at placement and 3 % on global routes
10     9 with the clock trees built from clkbuf_4 to clkbuf_16         13.42     2.32   3.06   8.05
=====  ==============================================================  ========  =====  =====  =====

The base revision gave 15.92 mW, so step 1 reads 0.24 mW higher although the
ungated tree fell from 1.97 to 1.38 mW and the register file's flops from
0.33 to 0.17 mW. The new branches cost 0.26 mW (coefficient gate) and
0.15 mW (the FIFO SRAMs on the FIFO gate), and the rest is a new draw of
synthesis and placement: the RTL change added 278 synthesized cells (5.39
against 5.09 mW) and 121 rebuffer cells. Synthesis draws the cells anew on
any change of its text, and the layouts of this record vary by some 0.2 mW
between otherwise equal settings.

Step 2 drops 5,498 rebuffer cells (3.87 mW). The limits' repair after
placement then found 694 slew and 719 capacitance violations, put 2,166
buffers into 1,399 nets and resized 264 cells (the router's lines are in
``tools/log_excerpts.rst``, section 4). Their switching power is the wire that the rebuffer cells drove before, so
the step saved 0.56 mW, within the budget of 1.0 to 1.4 mW only in its
internal share. The buffers sit on the host write data into the SRAMs (312),
the coefficient read data into the lanes (about 420), the symbol bus into
the lanes and the link data into the FIFO.

Step 3 changed no cell after the tree, where the base's repair resized
7,017, 4,982 of them up, and kept 1.06 ns of setup at ss before routing.
A pass that was to give slack beyond 0.5 ns back by downsizing resized no
cell, because 13,854 of the 15,867 synthesized cells were already of the
smallest size, and it rebuilt 133 cones of logic instead. It was dropped.

Step 4 takes the spare islands off the free-running tree: the spare flops'
0.21 mW fell to 0.01 mW and the ungated tree from 1.30 to 1.02 mW.

Step 5 shortens the long nets between the units. The limits' buffers with
the port buffers, ties and taps fell from 3.04 to 2.67 mW. Densities of 0.50, 0.70 and 0.80 gave 14.23, 14.12 and
14.25 mW with the step 6 cells, and placement without timing weights
14.08 mW at 0.60, so 0.60 was kept.

Steps 6 and 7 rebuild the clock trees. With the builder's own cells the
gated branches were balanced against each other with buf_12 cells. With
clkbuf_2 to clkbuf_8, the builder kept 339 ps back for routing at a limit of
150 ps and named a limit of about 417 ps as one that leaves room
(``tools/log_excerpts.rst``, section 4). With clkbuf_2 to clkbuf_8 at 0.30 ns the tree has 327 buffers. A limit of
0.42 ns built the same tree, and clock nets without a non-default rule saved
nothing (13.74 mW).

Step 8 is an RTL measure named by the power report of step 7: the
scheduler's 125 flops were the largest group left on the free-running
clock, and 113 of them change only in the decision cycle or after a table
read. The scheduler's flops fell from 0.50 to 0.14 mW and the ungated tree
from 0.91 to 0.60 mW.

The second fallback, the mapping of the lanes' multipliers at synthesis,
did not pay. Synthesis with a power weight of 1 inferred six clock gates
without a scan enable, which the revision cannot take. With gating off it
gave 13.93 against 14.00 mW at step 5 and 14.03 against 13.90 mW at step 6.
Synthesis's own estimate with the workload's activity read in moved by -2 %
at a weight of 1 and +9 % at 10. The synthesis script has no power weight.

Sign-off of the first layouts
-----------------------------

Step 8's layout failed four checks, each mended in step 9:

* The hand-off abstract was 2,468.82 um wide, and 201 east pins lay off the
  edge (``check-views``). The floorplan had derived the core from the
  revision's own netlist; it now takes the base's core, as the grade does.
* With the island gates' enables on a tie cell, timing saw a stopped clock,
  and 24 scan inputs behind spare flops were unconstrained in both modes.
  Each enable now comes from a hold flop that resets to 0 and loads the tie
  cell's low output.
* A spare flop of the host island took its reset from the reset
  synchronizer's raw reset net, which the crossing check read as a second
  synchronizer. The spare stage now skips the synchronizer's flops.
* Two pins of weak drivers into full adders reached 0.7505 ns against the
  slew limit of 0.75 ns at ss, and with a margin of 3 % on global routes two
  others 0.7531 ns. A margin of 10 % there repaired 363 nets and left five
  over in the flow's own report, and 10 % at placement gave 13.52 mW, so
  the margin of 20 % is kept at placement.

Step 10 gives back 0.12 mW for the insertion delay. The trees of step 9
reached the flops 4.57 ns after the pin at ss on average, 1.47 ns later than
the base's, and a chip that takes the revision in place of the base would
have to bring sym_clk that much earlier. With clkbuf_16 in the list and
clkbuf_2 out, the mean is 3.66 ns. All four cells gave 3.59 ns and
13.53 mW.

After
-----

The revision's final layout by instance group is listed below, against the
base revision's.

======================================  ===========  ===========
Group                                   Base (r28)   LP (r29)
======================================  ===========  ===========
Synthesized logic                       5.09         5.27
Buffers kept from the timed placement   3.69         0
Buffers of the limits' repair           0.10         2.58
Named flops, all                        3.56         3.05
Ungated sym_clk tree and root           1.97         0.70
Lane, output, FIFO gate branches        1.13         1.11
SRAM, register, scheduler, island       0            0.34
gate branches and gates
hclk tree                               0.13         0.18
Other                                   0.26         0.20
Standard cells                          15.92        13.42
======================================  ===========  ===========

By kind, clock power fell from 3.22 to 2.32 mW, sequential from 3.55 to
3.06 mW and combinational from 9.14 to 8.05 mW. The SRAMs' power, which the
goal leaves out, fell from 84.52 to 65.60 mW, because their clock pins no
longer switch in every cycle. The idle-power script gives 30.00 mW of
standard cells at full load and 1.82 mW idle (6.06 %), against the base's
34.07 and 3.71 mW.

The sign-off run of this layout is recorded in ``runs/signoff.csv``. Setup
is +0.946 ns at ss and hold +0.088 ns at ff, and the drop 1.17 % against
the block share of 1.8 % (estimate). The clock tree report gives a mean
sym_clk insertion of 3.66 ns at ss and 1.34 ns at ff, with 0.36 ns and
0.14 ns between the earliest and the latest flop, against the base's 3.10 ns
and 0.29 ns at ss. The chains hold 213, 248, 220, 214, 210, 218 and 204
flops on sym_clk and 109 on hclk, the spare and hold flops included.

Release 1.6 (run r30)
---------------------

``make release`` ran from a clean checkout of commit fad6ddc with an empty
HOME and took 27 minutes 33 seconds. It gave SIGNOFF PASS under the release
bars for all five levels, and every own check passed. The revision's routed
DEF equals that of r29 byte for byte, and its figures are those above. The
base's, the grade's and the compact derivative's DEFs kept their release
digests, the base's and the revision's PINS sections the base's digest, and
the guard revision held 26,647 nets identical. The idle comparison read:

.. code-block:: text

   idle cells     1.819 mW  (build/sifnos_bhp_lp/checks/idle_power/idle/result.txt)
   not above      3.714 mW  (build/sifnos_bhp/checks/idle_power/idle/result.txt)
   idle compare PASS

The standard-cell power of every level in that run was 15.92 mW for the
base, 15.93 mW for the guard revision, 22.84 mW for the grade, 16.29 mW for
the compact derivative and 13.42 mW for the low-power revision.

Not measured
------------

Glitch power is left out: the power check's activity comes from a run
without cell delays. The SRAMs' power is Liberty's typical view and the
assumed 6 mW each, so every power and drop figure is an estimate. Dynamic
drop was not analysed. The power of the scan shift, in which every island
gate opens, was not measured.
