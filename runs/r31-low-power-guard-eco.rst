.. ----------------------------------------------------------------------
.. r31-low-power-guard-eco.rst  Guard ECO on the low-power revision
.. ----------------------------------------------------------------------

=====================================================
r31: guard revision of the low-power revision
=====================================================

The guard revision of the low-power revision, ``sifnos_bhp_lp_eco``, is the
guard's change made on the low-power revision's routed database of release
1.6 in metal alone, with standard-cell power of at most 13.5 mW on the
guard's workload run (specification, section 21). Runs r31 were made from
the working tree between commits 8d1116a and f4d35b3. The low-power
revision's build folder was that of release 1.6: its routed DEF equals the
digest of that release, and the base guard revision rebuilt to its release
1.6 digest after every change of the ECO scripts.

First edit
----------

The guard edits of the base guard revision stopped three times on the
low-power netlist, because its synthesis built three of the guard's taps
another way (the lines are in ``tools/log_excerpts.rst``, section 5). The
queries expected a ready term with the decision on its B1 pin, a
current-entry choice from an inverter and an underflow NOR. The FIFO gate's ready term is an or3 whose output meets the decision in an
a211o and an a21oi, the current-entry choice an and2_4 of two terms without
an inverter, and the underflow event an OR of the selected ready term with
an o21ai that reads runs, so the inverted event. The queries now find either
form. A spare inverter makes the switch from the choice, and the underflow
takes its guard term through an OR. With those the edit mapped 51 gates and
nine flops, opened the regs and scheduler islands on ``net27988`` (the
register gate's enable, behind its slew buffer) and ``_01009_`` (the
decision), and the route stopped on one spare, whose output pin the router
could not reach. The held wiring of the low-power layout covers that spare's output, so the
setting ``shut_in_spares`` leaves it out. The next layout had no cell added,
moved or removed, held all 23,777 other nets identical, and gave
13.443 mW of standard cells, setup +0.681 ns at ss and hold +0.088 ns at
ff, but failed the slew limit at ss on two nets:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 10 pins over; worst spare_scheduler_and2b_1_4/B 1.03 ns (at most 0.75), u_scheduler.dwell_last$_DFFE_PP_/Q 1.028 ns (at most 0.75)
   spare_regs_mux2_1_7/S                   0.750000    0.916872   -0.166872 (VIOLATED)

Slew fixes
----------

The dwell counter of the low-power layout lies 400 um from the scheduler's
spares, and the guard held ``dwell_last`` back at the flop's output, so a
weak sedfxtp_1 drove the 400 um to the spare and the gate's output came back
to the flop's buffer. The setting ``dwell_last_gate`` now holds it back
behind that buffer, whose output runs to the advance logic beside the
spares anyway. The CTRL write strobe comes from an and2_1, which the four
GUARD multiplexers loaded to 0.92 ns. A net of the start layout whose
estimated slew exceeds 0.6 ns once the spares read it now keeps its old
loads, and the spares read it through the free spare buffer nearest to its
driver. With the buffer beside the spares the strobe still slewed
0.768 ns, and with the one nearest to the driver it passed.

The running decision, which the guard's hold term reads, then failed in the
same way. It comes inverted from a nand4_1, and its extracted load rose from
5.2 fF in the low-power layout to 12.1 fF with a spare buffer 55 um away,
the nearest in the scheduler island:

.. code-block:: text

   _18838_/Y                               0.750000    0.778890   -0.028890 (VIOLATED)

In a guard period the advance is blocked, so runs is the superframe switch
or the running decision, and only the switch has a pending strobe. The
setting ``hold_term`` therefore takes the hold from runs, ``guard_active``
and the pending strobe's flop, both stronger drivers, in place of the
running decision. The layout then passed the slew limit, with setup
+0.679 ns at ss.

Island gates
------------

The two island gates take the enables of the register gate and the
decision gate, and the own island-gate check reads them back from the
final DEF:

.. code-block:: text

   island       root gate            its enable net                 island GATE net                result
   regs         u_register_gate      net27988                       net27988                       ok
   scheduler    u_decision_gate      _01009_                        _01009_                        ok

   9 island gates, 2 opened, 2 named in the settings
   ISLAND GATES PASS

With the two enables swapped in the settings
(``tests/cases/island_enables_swapped.tcl``) it failed on both islands and
exited 1:

.. code-block:: text

   fault: regs: island_gate_regs/GATE is on net27988, not on _01009_, the enable of u_decision_gate.u_cell
   fault: scheduler: island_gate_scheduler/GATE is on _01009_, not on net27988, the enable of u_register_gate.u_cell
   ISLAND GATES FAIL

In a scratch copy, the island moves were changed to take the tie cells'
high outputs instead. On the same layout otherwise, standard-cell power was
13.61 mW against 13.44 mW (clock 2.40 against 2.33 mW, sequential 3.16
against 3.06 mW): the 58 spare and hold flops took 0.107 mW against
0.015 mW, and the two islands' branches 0.076 mW against 0.003 mW. The tie
misses the goal, as review row LG-1 expected.

Equivalence
-----------

The project's equivalence job, on the final netlist against the patched
RTL with the stages of its synthesis as hints, ended after about eight
minutes without an answer. It found no partner for the island gates, left
the read select of u_fifo1 undecided, and found no relation between the
registers (``tools/log_excerpts.rst``, section 5). Each variant of the job below was run once on the same netlist, in a
scratch folder.

==============================================  ===========================
Job                                             Verdict
==============================================  ===========================
as released                                     no answer
clock gates read as enables                     no answer
copied clock gates allowed                      no answer
both allowances                                 stopped at 7 minutes
reset named, held 4 cycles                      no answer, budget used
low-power synthesis stages added as hints       no answer
low-power revision's own final netlist          equivalent, 14 s
the guard's final netlist with the hold term    no answer
from the running decision (slew aside)
the guard's final netlist with the nine guard   equivalent, 42 s
flops on the root gates' clocks
==============================================  ===========================

The logic of the change is therefore proved, and what the tool cannot follow
is a flop behind a copy of a clock gate. The job now runs the island-gate
check, which holds each opened island gate to its root gate's enable net
and to the same clock and scan enable ports through buffers alone, and then
proves a copy of the netlist in which the 13 flops of the regs island's
tree and the 15 of the scheduler island's hang on the root gates' clocks.
That proof gave EQUIVALENT in 47 s. The base guard revision, with no opened
island, proves its unchanged netlist as before (45 s). The check stops the
job with the enables swapped, and with the regs island gate's scan enable
moved to its tie net in a scratch copy of the DEF:

.. code-block:: text

   fault: regs: SCE of island_gate_regs comes from island_gate_tie_regs/LO, of u_register_gate.u_cell from port scan_en
   ISLAND GATES FAIL

Sign-off's equivalence and RTL checks read the unchanged final netlist and
passed.

After
-----

The sign-off run of the final layout, with ``--record``, gave SIGNOFF PASS
with 31 checks passed, and its figures are in ``runs/signoff.csv``. By kind
and instance group (``scripts/power_groups.py``), against the low-power
revision's sign-off run of release 1.6 (r30):

======================================  ===========  ===========
Group                                   LP (r30)     LP guard
======================================  ===========  ===========
Synthesized logic                       5.268        5.269
Buffers of the limits' repair           2.579        2.575
Flops, named                            3.05         3.05
Flops, spare and hold (58)              0.008        0.015
Ungated sym_clk tree                    0.695        0.698
Island gates and their branches         0.020        0.023
Other, the guard's 61 spares included   0.201        0.208
Standard cells                          13.42        13.44
Clock, sequential, combinational        2.32, 3.06,  2.33, 3.06,
                                        8.05         8.05
======================================  ===========  ===========

The guard's 61 spares take 0.009 mW of the total. The idle-power script gives
30.02 mW at full load and 1.84 mW idle (6.12 %), against the low-power
revision's 1.82 mW in the same build:

.. code-block:: text

   idle cells     1.838 mW  (build/sifnos_bhp_lp_eco/checks/idle_power/idle/result.txt)
   against        1.819 mW  (build/sifnos_bhp_lp/checks/idle_power/idle/result.txt)
   difference     +0.018 mW

Timing, drop, spares and masks against the low-power revision are listed
below.

==============================  ==================  ==================
Figure                          LP (r30)            LP guard (r31)
==============================  ==================  ==================
Setup at ss                     +0.946 ns           +0.679 ns
Hold at ff                      +0.088 ns           +0.088 ns
Static drop, block share 1.8 %  1.17 %              1.17 %
sym_clk insertion at ss, mean   3.66 ns             3.67 ns
Spares used                     \-                  52 gates (8 buf_8),
                                                    9 flops
Nets changed                    \-                  124, 107 routed anew
Masks changed (XOR, um2)        \-                  mcon 6.8, met1 271.3,
                                                    via 14.0, met2 756.8,
                                                    via2 16.5, met3 820.1,
                                                    via3 2.0, met4 169.3
==============================  ==================  ==================

The worst setup path runs from u_coef2's read data through a guard
read-back a21o into ``u_regs.response_data[9]`` (+0.681 ns at ss), an SRAM
read path whose figure rests on the typical view. The held-wiring check
found all 23,777 held nets identical, clock nets included, and the GDS XOR
no change up to li1 (li1 has 48 more shapes, all inside existing li1).

Release 1.7 (run r32)
---------------------

``make release`` ran from a clean checkout of commit a4fae12 with an empty
HOME and took 55 minutes 53 seconds, the six sign-off runs three at a time
at four threads each. It gave SIGNOFF PASS under the release bars for all
six levels, and every own check passed. The level's final DEF equals that
of r31 byte for byte, and its figures are those above; its mutants run
caught 29 of 30 and 20 of 20. The DEF digests of the base (release 1.4),
the grade (1.3), the compact derivative (1.5), the low-power revision and
the base guard revision (1.6) and the base's PINS digest, for the base and
the low-power revision, all held. The idle comparisons read:

.. code-block:: text

   idle cells     1.819 mW  (build/sifnos_bhp_lp/checks/idle_power/idle/result.txt)
   not above      3.714 mW  (build/sifnos_bhp/checks/idle_power/idle/result.txt)
   difference     -1.894 mW
   idle compare PASS
   idle cells     1.838 mW  (build/sifnos_bhp_lp_eco/checks/idle_power/idle/result.txt)
   against        1.819 mW  (build/sifnos_bhp_lp/checks/idle_power/idle/result.txt)
   difference     +0.018 mW
   idle compare PASS

Two earlier attempts did not count. The first ran the six sign-off runs
side by side, and the kernel stopped two routing checks when the 47 GB ran
out. The second, three at a time, passed every sign-off run, but two make
calls judged the final stage's stamp of this level at once and one lost its
temporary file, so the level's own checks after it were not made. Each
stamp now writes its own temporary file.

The sign-off mutants run of this level left one survivor in the full set,
``phase == 3'd0`` stuck at 1 in ``next_loading``, which loads the entry
copies from the held read data in more phases and changes nothing at the
ports. The gate-enable check, run on that mutant in a scratch copy, failed
in all twelve runs ("entry gate enable 1 in phase 2, expected 0"), but the
sign-off mutants run does not use it.

Not measured
------------

Scan-shift power with the island gates open, glitch power, SRAM power beyond
the typical view, dynamic drop and metal density were not measured.
