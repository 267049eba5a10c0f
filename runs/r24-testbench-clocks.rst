.. ----------------------------------------------------------------------
.. r24-testbench-clocks.rst  Testbench clocks asynchronous in fact
.. ----------------------------------------------------------------------

=======================================================
r24: testbench clocks asynchronous in fact, release 1.3
=======================================================

Run r20 found that the testbench cannot pass three of its runs at 10 ns on
any RTL with the base function (review finding S-5). Its directed runs kept
hclk at exactly 20 ns with a phase of 3.141 ns. At 10 ns that is twice
sym_clk and in phase, so host writes reach sym_clk edges of one parity only.
At 12.5 ns the same clocks give five relative phases. The release 1.2
testbench failed on the frozen RTL at 10 ns as on the grade's:

.. code-block:: text

   OPEN  bench        13 of 16 items passed
         fail run/test=blank: BENCH FAIL, after: BENCH ERROR 99267.000 ns: no EN write landed on a decision edge

Change
------

``tb/bhp_tb.sv`` gained 130 lines and lost 9 against release 1.2, and
``tb/gate_enable_tb.sv`` is unchanged. The guard revision's patch of the
testbench, ``eco/bench.patch``, was brought up to date (26 lines in, 19
out) and applies to the new file without offset. The sections touched are
listed below.

=====================  =========================================================
Section                Change
=====================  =========================================================
Clocks                 About one hclk low phase in 16 is stretched by a random
                       time of up to one vector period, drawn by a generator
                       of its own. The nominal period stays 20 ns, and the
                       random runs keep their spread of 19.84 to 20.16 ns.
Verdict                Each run prints the cases met as ``met_*`` figures.
Reset monitors         The counts of each reset in each front-end state, with
                       and without an acknowledge, printed as figures.
Register helpers       A monitor counts the decision edges between a served
                       write of UNDERFLOW_COUNT and its next served read.
workload               Whole cycles of the generated clock, which can differ
                       from ``+period_ns`` by 2 ps, divide the window.
superframe, blank,     The five one-edge loops try until their case is met, up
host                   to 96 attempts. The blank loop keeps its 16 attempts as
                       a minimum, the others had at most 24 or 40.
host                   The bound on UNDERFLOW_COUNT just after its clear is the
                       decision edges between the served clear and the served
                       read, in place of the constant 2.
arithmetic             Six vectors with coefficient 2 in column 0, 1 in
                       columns 1 to 7 and odd symbols in slots 1 to 7, next to
                       rounding boundaries.
random                 Random writes of a dwell entry name patterns 0 to 3.
=====================  =========================================================

Three changes touch checks. The window bound equals 2 with the clocks of
release 1.2 (2 decision edges at 12.5, 11 and 10 ns) and equals the value
read in all 58 host runs of the sweep below (2 to 4 edges), so it is no
looser where the constant held. The whole-cycle count is exact where the
period is a whole number of 4 ps, as 10, 11 and 12.5 ns are, and ended a
false error at 10.05 ns. The loops keep every attempt that they made
before. The random table writes are a stimulus fix: with the new clocks a
random run at 10.7 ns wrote pattern 7 into an entry, and the model reported
192 coefficient words used before they were loaded. The block interface,
section 7.3, now states that rule. In the guard revision's patch one check
waits again for entry 1's guard when a periodic strobe left running by an
earlier round restarted the walk inside it, which made the check read
IRQ_STATUS at entry 0 at 11 to 12.5 ns.

With the stretch switched off (one low phase in 10^9), the new testbench
failed the host run on the frozen RTL at 10 ns ("no IRQ_STATUS clear landed
on an underflow") as release 1.2's did.

Cases met
---------

Each run's one-edge cases met, and the resets of the two reset runs by
front-end state, are listed below from the ``met_*`` figures of sign-off's
bench runs in the release run (base revision at 12.5 ns, grade at 10 ns).
The simulator gave the same figures for the directed runs, and the frozen
RTL at 10 ns the same as the grade.

============  ==============================  ==============================
Run           Base, 12.5 ns                   Grade, 10 ns
============  ==============================  ==============================
workload      none                            none
latency       none                            EN at decision 1
sym_reset     EN at decision 6; resets in     EN at decision 7; resets in
              idle 22, waiting 4, requesting  idle 16, waiting 6, requesting
              19 (13 with acknowledge),       21 (16 with acknowledge),
              completing 3                    completing 5
ahb_reset     resets in idle 19, waiting 3,   EN at decision 3; resets in
              requesting 12 (7 with           idle 19, waiting 3, requesting
              acknowledge), completing 2      10 (5 with acknowledge),
                                              completing 4
superframe    EN at decision 4, SWAP at       EN at decision 8, SWAP at
              switch 2, read at flip 1        switch 2, read at flip 1
blank         EN at decision 3                EN at decision 9
backpressure  none                            EN at decision 5
arithmetic    none                            EN at decision 2
host          EN at decision 1, IRQ clear 1,  EN at decision 4, IRQ clear 1,
              counter clear 1                 counter clear 1
random 1      EN at decision 19, counter      EN at decision 23
              clear 1
random 2      EN at decision 17, IRQ clear 1  EN at decision 19, IRQ clear 1,
                                              SWAP at switch 1
random 3      EN at decision 20, read at      EN at decision 32
              flip 1
============  ==============================  ==============================

Every run passed on the frozen RTL and on the grade's RTL at 29 periods
(10.0 to 12.5 ns in steps of 0.1 ns, and 10.05, 11.35 and 12.45 ns) with two
seed sets, 696 runs each, and on the guard revision's RTL and testbench at
11.0, 12.0 and 12.5 ns with three seed sets, 108 runs. Sign-off's bench
check passed on all three levels in Verilator.

Phase sweep of release 1.2
--------------------------

Run r20 had found hclk phases of 1.1 to 6.1 ns at which some cases failed.
The release 1.2 testbench was run again at 10 ns under a top that replaces
its hclk by one of 20 ns at each phase from 0.141 to 19.141 ns in steps of
1 ns, all ten kinds of run on seed 1, on the frozen RTL and on the grade's:
400 runs. Of these 64 failed, every one on a case that was not reached
("no EN write landed on a decision edge", "no IRQ_STATUS clear landed on an
underflow", "no counter clear landed on an underflow", "no SWAP write
landed on a superframe switch", "no coefficient read landed on a bank
flip"), at phases 0.141 to 6.141 and 15.141 to 19.141 ns. No run had a
mismatch against the model or a model error, so no fault of the design or
of the model was found, in the grade or in a released revision.

Survivors
---------

Sign-off's mutant check now runs on the testbench's own runs. The
survivors and their tests are listed below.

==============  ===============================================  =============================
Level           Survivor                                         Test, seen to fail on it
==============  ===============================================  =============================
grade           bit 0 of a constant row inverted in a lane's     arithmetic run, low-bit
                compressor tree (``u_lane[5].sum_real_next``)    rounding case 0, beam 5
grade           ``u_scheduler.stepping`` stuck at 1              gate-enable check: step read
                                                                 selects high outside a window
base, grade     FIFO gate term ``write_enable || stepping``      gate-enable check: FIFO gate
                stuck at 1                                       open with no write or step
base, guard     ``u_scheduler.running`` never reset              gate-enable check:
                                                                 STATUS.RUNNING against model
guard           ``guard_active`` inverted at its output, and     gate-enable check of the
                its next value inverted                          guard: lane gate enables
==============  ===============================================  =============================

The lane mutant inverts the lowest sum bit in each column, so the
accumulator's bit 0 toggles and the error cancels over an even number of
columns. The new vectors make the partial sums alternate in parity, which
drives the error to +8 next to a rounding boundary; the mutant's arithmetic
run then failed in Verilator at "low-bit rounding case 0 (sums 1019, 1019)
beam 5: 1, expected 0". The other survivors change no port, and each was
run as a copy of the RTL with that change under the gate-enable check,
which failed on all six. Both guard mutants leave ``guard_active`` right in
every decision cycle and wrong between them, where it only opens the lane
gates. For ``running`` the host cannot see the flag: a
STATUS read that a short reset pulse interrupts can be served 4 cycles after
the release, before the first decision edge, but it ends with ERROR (48 of
48 such reads at 10 ns, 46 of 48 at 12.5 ns, where the other two completed
before the reset), and a new read is served 9 or more cycles after it.

The four-state X
----------------

Run r20 saw ``sym_ready`` go X in four-state simulation of the grade's
netlist and of the base revision's released one in the workload run, and
set the power windows to two states. The cause is not a table word:

* The first X is the FIFO clock gate's enable. ``u_scheduler.ready_current``
  and ``ready_next`` are formed from ``current_lit`` and ``next_lit``, which
  have no reset and are first loaded by the first entry-0 switch and
  prefetch. Until then ``step_possible`` is X in every decision cycle, and
  so is the GATE input of ``u_fifo_gate.u_cell`` (base netlist, from 135 ns
  at 10 ns).
* At 10 ns the first symbol reaches ``u_input.link_valid`` at sym_clk edge
  999 (9,985 ns), in the cycle after a decision cycle, while the gated clock
  of the FIFO control is X. The kit's flop primitive has no row for a data
  change under an unknown clock, so ``u_fifo_ctrl.write_pointer`` and
  ``occupancy`` go X, and through ``room`` the ``sym_ready`` flop at edge
  1,000.
* No port can differ. ``ready_*`` is ``lit != 0 && (lit & ~slot_filled) ==
  0``, which is 0 for every ``lit`` while every slot is empty, and extra
  openings of that gate change no register. Two-state runs from four random
  starts, all ones and all zeros, on both netlists at 10.0 and 11.6 ns,
  passed with the model compared.
* It depends on the phase in which the first symbol falls, not on the
  period as such: with the release 1.2 testbench it failed at 9.8 to 10.0,
  11.6 and 11.8 ns and passed at 10.1 and 10.2 ns. Run r20's "10.1 ns and
  below" was not right.

The stimulus reads no word that the specification leaves undefined on this
path. The prefetch does read entry TABLE_LAST + 1, which the host need not
write; that read reaches no port, and section 4.1 of the specification now
says so. The power windows stay in two states, with the reason written in
the specification, section 14.4, and in the tools notes.

Release run
-----------

``make release`` ran from a clean checkout of commit c6e8df8 with an empty
HOME, after the bench, coverage and mutant figures had been recorded for the
three levels with ``--record``. It took 57 minutes, with the three sign-off
runs side by side at five threads each.

.. code-block:: text

   build/sifnos_bhp/final.def: OK
   SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS sifnos_bhp_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS sifnos_bhp_100: 30 passed; not applicable: lock, frozen, levels, faults

Every own check of the three levels passed. The lock check had nothing to
compare in the clean checkout, which has no lock beside it; ``signoff
lock`` in the working copy passed. No input of the layouts changed since
release 1.2. The base DEF matches its digest, and the guard and grade DEFs
equal, byte for byte, the ones built from the same inputs in the working
copy before the testbench changed.

==================================  ==============  ==============  ==============
Figure                              Base            Guard           Grade
==================================  ==============  ==============  ==============
Setup at ss, extracted              +1.216 ns       +1.216 ns       +0.961 ns
Hold at ff                          +0.125 ns       +0.125 ns       +0.112 ns
Static drop (estimate)              1.57 %          1.57 %          0.89 %
Idle against full load              10.02 %         10.15 %         8.04 %
Lines, branches                     100, 99.2 %     100, 99.2 %     100, 98.5 %
Mutants, all and control            29/30, 19/20    29/30, 18/20    30/30, 18/20
Gate-level runs                     24 of 24        24 of 24        24 of 24
==================================  ==============  ==============  ==============

The idle ratios moved from 10.00 %, 10.13 % and 7.67 % (r23) because the
workload's host writes now land at other times. The guard revision's
figures are those of its own testbench alone, which binds at a release.

Not checked
-----------

The guard revision's testbench is not held to 10 ns, which is not its
period. Run there once for comparison, its schedule monitor reported the
vector outputs not 0 at a falling edge in the time step in which a reset
falls, with the testbench of release 1.2 as with the new one; that was not
followed further. The survivors that change no port are covered by the gate-enable
check, which sign-off's mutant check does not run.
