.. ----------------------------------------------------------------------
.. r20-speed-grade.rst  The 100 MHz grade from the frozen RTL
.. ----------------------------------------------------------------------

=================================================
r20 to r22: the 100 MHz speed grade
=================================================

The grade is the base revision with sym_clk at 10.0 ns. Release 1.1's
sign-off timing (run r19) was read back with the path table of the
Makefile (``make path-table``) on the released layout and sign-off's own
ss parasitics, which gives the plan's figures to the picosecond. Four
classes fail or nearly fail at 10 ns, and each got one change in the
grade's RTL patch (spec section 17.3). Run r20 is the grade's first layout
and whole sign-off, and run r21 the second, after the grid change and
review finding SG-9.

Paths before and after
----------------------

The worst setup slack of each class at ss is listed below. Release 1.1 is
timed at 12.5 ns, and its figure at 10 ns is that less 2.5 ns (1.25 ns for
the half-cycle reads). Runs r20 and r21 are timed at 10 ns. The r19 and r21
columns use sign-off's parasitics and the r20 column the flow's.

========================================  ========  ===========  =========  =========
Class                                     r19       r19 at 10    r20        r21
========================================  ========  ===========  =========  =========
lane multiply-accumulate                  +1.215    -1.285       +0.852     +1.130
held address to the counters (max.)       +1.515    -0.985       +2.719     +3.287
decision to underflow and interrupt       +1.976    -0.524       +1.888     +1.630
SRAM port 0 to the host response (half)   +1.798    +0.548       +0.917     +0.962
FIFO read to the lane symbol (half)       +2.114    +0.864       +1.205     +1.145
decision to SRAM address and occupancy    +3.268    +0.768       +1.795     +1.912
accumulator to ``vec_data``               +3.141    +0.641       +1.003     +1.347
coefficient read to the lane (half)       +4.477    +3.227       +3.026     +2.719
========================================  ========  ===========  =========  =========

The lane loop now holds partial-product gates and seven levels of 3:2
compressors, and no carry chain. The output path gained the 28-bit addition
of sum and carry but lost the rounding increment, and the placer keeps each
lane's adder beside its flops, so it ends with more slack than the frozen
path had at 10 ns. The host decode took the address compare out of the
maximum-delay path. The decision path to the underflow counter kept most of
its wire across the south macro row; with the event as the last select it
still has 1.6 ns.

Run r20
-------

The first layout had the plan's grid change only, the FIFO SRAMs fed at both
ends. Timing, DRC and LVS passed, and so did every check but those of the
function and the drop.

.. code-block:: text

   OPEN  bench        13 of 16 items passed
         fail run/test=blank: BENCH FAIL, after: BENCH ERROR 99267.000 ns: no EN write landed on a decision edge
         fail run/test=host: BENCH FAIL, after: BENCH ERROR 108975.141 ns: no IRQ_STATUS clear landed on an underflow
         fail run/test=superframe: BENCH FAIL, after: BENCH ERROR 100387.000 ns: no SWAP write landed on a superframe switch
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      18 of 24 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.508 % (at most 3), 27.1 mV at u_coef4.u_sram (1612.89, 1609.37)

The three runs fail on the frozen RTL alike, in the simulator and in
sign-off's Verilator. At 10 ns the testbench's hclk of 20 ns is exactly
twice sym_clk and starts at 3.141 ns, so every request reaches the sym_clk
side on edges of one parity, and the decision edges, underflows and
superframe switches that these runs wait for lie on the other. Coverage,
mutants and the gate-level runs need every run to pass, so they stopped at
once. The testbench is locked, and no RTL with the base function can pass
these runs. They are listed as pending, and the phase testbench, with hclk
moved by one sym_clk period, runs them beside it (spec section 17.7).

The drop limit of the grade's configuration, 1.59 %, was the plan's
estimate. The idle-power check then measured 53.0 mW of standard cells at
full load, against the plan's 44 mW, because the compressor rows all switch.
At that load the chip grid takes 1.52 %, which leaves the block 1.48 %, and
VDD at 1.51 % was over it. The worst points were the coefficient and dwell
SRAMs' supply pins, 22 to 27 mV, while the FIFO SRAMs', now fed at both
ends, had fallen to 16 mV. Every SRAM was therefore fed at both ends for
run r21.

The idle-power check itself failed on its first try at 10 ns: the netlist's
workload run in four states showed ``sym_ready`` as X from cycle 1,000 on.
The base revision's released netlist does the same at 10.1 ns and below, and
passes at 10.2 ns and above. The scheduler's reads of table words that the testbench never
wrote stay X in four-state gate-level simulation, where the RTL's if and
case statements resolve them, and at the shorter period that X reached a
port. The power windows now run in two states from a random start, as
silicon starts and as sign-off's gate-level runs do. Run r24 found that
cause wrong: the X comes from the FIFO gate enable, unknown until the entry
registers are loaded, and appears where the first symbol falls just after a
decision cycle (10.1 ns passes, 11.6 and 11.8 ns fail).

Run r21
-------

The second layout feeds every SRAM at both ends and stores no carry bit 0
(16 flops fewer). Global routing ends with 3 gcell edges over by one track,
in the host band south of u_coef1 where the AHB pins enter (the base
revision ends with 5), and detailed routing leaves no marker. Its figures
against release 1.1's base revision are listed below.

====================================  ================  ================
Figure                                r19 base          r21 grade
====================================  ================  ================
sym_clk                               12.5 ns           10.0 ns
Setup at ss, sign-off                 +1.216 ns         +0.961 ns
Hold at ff, sign-off                  +0.125 ns         +0.112 ns
Static drop VDD, VSS (estimates)      1.57 %, 1.30 %    0.89 %, 0.87 %
Block share of the drop               1.8 %             1.45 %
Full-load, idle cell power (tt)       33.5 mW, 10.22 %  52.9 mW, 7.67 %
Synthesized cells, registers          17,441, 1,569     30,848, 2,007
Placed cells, utilization             23,608, 46.91 %   36,606, 49.03 %
Scan chains (sym_clk)                 204 to 210        270 to 271
sym_clk insertion at ss, skew         3.13 ns, 0.29 ns  3.09 ns, 0.24 ns
====================================  ================  ================

The run also recorded the grade's figures (``--record``). Its verdict was
SIGNOFF OPEN: every failing item was one of the eight pending rows, the
three locked runs and the coverage, mutant and gate-level items that need
them.

Release runs r22 and r23
------------------------

Run r22 was ``make release`` from a clean checkout of commit 27a657d with an
empty HOME, the three sign-off runs side by side at six threads each (65
minutes). The base and guard revisions gave SIGNOFF PASS under the release
bars, and the grade SIGNOFF FAIL, whose failing items were all of the
pending list. Every own check of the three passed, the base DEF's digest
matched release 1.1's, and the guard revision's rebuilt DEF was again that
of release 1.1. The digest check then had the DEF as its prerequisite, so it
checked the stages' content stamps when it ran, which could coincide with
the base revision's own checks doing the same. Commit 81e437e drops that
prerequisite, and run r23 repeated the release from a clean checkout of it.

.. code-block:: text

   SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS sifnos_bhp_eco: 31 passed; not applicable: lock, levels, faults
   build/sifnos_bhp/final.def: OK
   SIGNOFF FAIL sifnos_bhp_100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; ...
   SIGNOFF PARTIAL sifnos_bhp_100_phase (not signed off): 5 passed; ...

Run r23 took 43 minutes and gave the same verdicts and figures as r22, with
every own check passed. Its digest check ran first and passed, and the
grade's final DEF is byte for byte that of r22. The release is commit
81e437e (release 1.2), and later commits change only documents and run
records.

Not checked
-----------

The equivalence tool gave no answer on the grade's RTL against the frozen
RTL; the own proofs of spec section 17.7 stand in. The phase testbench's
hclk keeps a fixed phase, one sym_clk period after the locked one, and
replaces the random runs' own hclk. Phases of 1.1 to 6.1 ns failed some of
the same cases, and 7.1 to 14.1 ns passed all three runs, in a sweep of
whole nanoseconds on seed 1. The drop rests on the SRAMs' assumed 7.5 mW
each. Dynamic drop, density and the SRAMs' insides were not checked, as for
the 80 MHz revisions.
