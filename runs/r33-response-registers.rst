.. ----------------------------------------------------------------------
.. r33-response-registers.rst  Response registers without reset, release 1.8
.. ----------------------------------------------------------------------

=====================================================
r33: response registers without reset, release 1.8
=====================================================

Fault
-----

A sym_clk reset set the host response's error flag to 1 at once, while the
hclk side could still be taking an acknowledge from before the reset: the
acknowledge synchronizer holds 1 for up to two hclk edges after the reset
has cleared the acknowledge. The rise reached the 34 hclk flops that load
``hreadyout``, ``hresp`` and ``hrdata`` over paths of different delay,
which the constraints bound only to one sym_clk period each, so the master
could see a one-cycle ERROR, an OKAY read with part of the word, or a
metastable ``hreadyout``. Zero-delay simulation cannot show the spread, but
with the reference model changed so that the response registers keep their
values through a sym_clk reset, the testbench's sym_reset run fails on the
old RTL:

.. code-block:: text

   MISMATCH 50814.067 ns cycle 2153 hreadyout expected 1 seen 0
   MISMATCH 50814.067 ns cycle 2153 hresp expected 0 seen 1
   MISMATCH 65250.813 ns cycle 2780 hreadyout expected 1 seen 0

The error flag now has no reset, like the read data, so an acknowledge from
before a reset completes with the response that the access was served with,
and the synchronized reset state still turns every waiting and later
access into ERROR (block interface, sections 3.1, 5.2 and 5.3). The same
run then passes (0 mismatches, seed 1). The grade, guard, low-power and
low-power guard patches did not touch the flag and were only rebased.

Layouts
-------

Synthesis maps the whole netlist anew for the one flop (17,441 to 17,523
cells in the base), so every revision was laid out again (runs r33, from
the working tree between commits 6e30042 and b84c46e). The pin placer
orders the pins by the netlist, and the base's PINS section no longer
matched the digest of release 1.3, so the pins of the base, the grade and
the compact derivative are now copied from their final DEFs of release 1.7
(``pins/``, written by ``scripts/extract_pins.py``). The finish stage also
read the base's shift constraints in every revision, which timed the
grade's shift reports against 12.5 ns bounds; it now reads the revision's
own.

The guard ECO's queries found four of its taps in another form on the new
netlists (the running decision from a nand3_1, the underflow event, the
serve term and the runs net behind an inverter), and the queries were
changed to find them. The first sign-off of all six levels then gave:

.. code-block:: text

   SIGNOFF PASS sifnos_bhp: 29 passed
   SIGNOFF PASS sifnos_bhp_100: 29 passed
   SIGNOFF FAIL sifnos_bhp_compact (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, goals
   SIGNOFF FAIL sifnos_bhp_eco (not signed off): 29 passed; failed: electrical
   SIGNOFF FAIL sifnos_bhp_lp (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL sifnos_bhp_lp_eco (not signed off): 25 passed; failed: gatesim, equiv, rtl, electrical, goals

Compact derivative
------------------

Six registers of ``u_fifo_ctrl`` differed from the RTL, and the workload
run failed on the final netlist:

.. code-block:: text

   fail registers: 6 of 1569 registers' next states differ from the RTL: u_fifo_ctrl.write_pointer[15], ...

The spare stage moves each chain's tail pin to the new last flop. It took
the input of the first buffer on the last flop's net that reached
``scan_out``, and in this layout repair had shared that buffer between the
``scan_out[0]`` port buffer and a functional gate, which then read
``write_pointer[37]`` in place of ``write_pointer[14]``. The tail is now the
first pin that leads to the port alone. The base and low-power layouts,
whose tails were not shared, kept their DEF digests.

Low-power revision
------------------

Standard-cell power was 13.524 mW against the goal of 13.5 mW. Against the
release 1.7 layout the sym_clk trees took 0.16 mW more (298 tree buffers
against 235) and the limits' repair buffers 0.10 mW more, while synthesis
and the flops took less. The tree aimed its leaves at the libraries'
0.163 ns at ss, and sign-off measured 99 ps of clock slew at typical
against its 150 ps limit. With the leaves aimed at 0.20 ns the tree took
267 buffers and the level 13.26 mW, at 128 ps. That layout broke the slew
limit on the symbol bus into lanes 2 and 3 (0.767 ns at ss) with 3 % kept in
hand on global routes, and passed with 8 %.

Guard revisions
---------------

The low-power guard's netlist differed from its RTL in 979 registers, and
its guard runs failed at gate level. Its FIFO gate's ready term is a nor3,
which meets the inverted decision in an o21ba, and the query took that
inverse for the decision; a NOR form now takes the output of the inverter
on it. Both guard layouts broke the slew limit: the base guard gated
``dwell_last`` at its flop, 600 um from the scheduler's spares (1.55 ns),
and the low-power guard's GUARD[2] was estimated at 0.55 ns and extracted
at 0.89 ns. The base now gates ``dwell_last`` behind the inverter pair
that repair put on it, guard registers and gates take a spare buffer from
an estimated 0.5 ns, and a start-layout net that the spares tap is read
through a spare copy of its driving gate where one lies within 100 um. A
tap buffer on a weak gate had left the CTRL write strobe's nor2_1 at 0.88
ns, and one chosen nearest to a driver but 213 um beyond it broke a host
write data copy at 0.752 ns, so tap buffers now lie on the way to the
taps. One spare nor2_1 whose inputs the router left shorted is a shut-in
spare of the low-power layout.

Results
-------

Each level's sign-off run with ``--record`` gave SIGNOFF PASS on the layouts
of commit b84c46e, and every own check passed. Its figures are listed below
against those of release 1.7 (run r32). Power and drop rest on the SRAMs'
typical view and are estimates.

=================  ==================  ==================  ==================  ==========
Level              Setup at ss         Hold at ff          Cell power (mW)     Idle
                   r32 / r33           r32 / r33           r32 / r33           r33
=================  ==================  ==================  ==================  ==========
base               +1.449 / +1.666     +0.074 / +0.053     15.92 / 16.34       10.38 %
guard              +1.142 / +1.592     +0.073 / +0.053     15.93 / 16.36       10.40 %
grade              +0.961 / +0.750     +0.112 / +0.136     22.84 / 22.40       7.82 %
compact            +1.599 / +1.772     +0.081 / +0.101     16.29 / 16.10       11.74 %
low-power          +0.946 / +0.955     +0.088 / +0.094     13.42 / 13.26       5.75 %
low-power guard    +0.679 / +0.901     +0.088 / +0.094     13.44 / 13.28       5.81 %
=================  ==================  ==================  ==================  ==========

The base guard takes 63 spares (54 gates with nine buf_8, and nine flops),
the low-power guard 61 (52 gates with seven buf_8, and nine flops); in both
no cell is added, moved or removed, every other net keeps its wiring (26,930
and 23,608 nets compared), and the masks from mcon to met4 change. Both final
netlists are proved equal to their patched RTL. The DEF digests of all five
routed layouts and of the base guard's final DEF are those of these
layouts, and the base's PINS section still matches the digest of release
1.3.

Release
-------

The first release run, from a clean checkout of commit 513e93e with an
empty HOME, rebuilt every layout to its digest and gave SIGNOFF PASS for
all six levels under the release bars, with the record check within its
2 % of the figures above. One own check failed, the grade's stand-alone
constraints:

.. code-block:: text

   FAIL  func ff_n40C_1v95 sym_clk setup with credit on: -0.0719 ns

The slack of the sym_clk port is the worst of every path that the clock
launches or captures, and on the grade's new layout that is an output
path, where the stand-alone SDC may lose the credit of the reference pin
(3.099 ns against 3.170 ns). The check held the clock port to the inputs'
rule of exact agreement; it now holds ports with a clock to the outputs'
rule, under which a lower stand-alone figure passes and a higher one still
fails. The release run r34, from a clean checkout of commit 90cb67b, is
the release of record.

Not checked
-----------

The layouts of release 1.8 are new, so figures that the documents took
from earlier runs and that no check of this run measures (the path classes
of the grade's table, the power groups of earlier records) were not
measured again except where this record gives them.
