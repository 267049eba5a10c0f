.. ----------------------------------------------------------------------
.. design_review.rst  Design review findings and their fixes
.. ----------------------------------------------------------------------

======================================
Sifnos-BHP precoder: design review
======================================

The plan was reviewed against the requirements independently of its
preparation, by working concrete cases through it step by step. Each finding
was shown with a failing case, and the plan was changed. Findings DR-1 to
DR-10 come from the first review and R2-1 to R2-5 from a second review of the
changed plan. The findings, their fixes and the runs that cover them are
listed below. Bench runs are named as in the specification, section 14.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Slot 6 full (rp = wp = 40). A step at D moves rp6 to 41,
       ``sym_ready`` rises at D+1 and a new symbol is written at D+3 into
       word 40, which the step reads at D+6. For slot 3 the write and the
       read meet on one word in one cycle.
     - high
     - Free space for ``sym_ready`` counts a started step's word as occupied
       until its read is issued (``pend[k]``, set at D, cleared at D+k+1).
       The decision's occupancy still moves at D.
     - backpressure (slots 3 and 7), random
   * - DR-2
     - Toggle handshake between the clocks. After an odd number of accesses
       a sym_clk reset clears the acknowledge and the held request is
       replayed (CTRL.EN set again). An hclk reset in mid-access lets an old
       acknowledge complete the next access.
     - high
     - Four-phase level handshake. The request rises only with the
       synchronized acknowledge low, the sym_clk side serves nothing after
       its reset until it sees the request low, and its synchronized reset
       state turns accesses into ERROR. Hold and response registers have
       no reset.
       Completed by R2-2.
     - sym_reset, ahb_reset (mid-access, odd and even access counts)
   * - DR-3
     - ``hresetn`` through a two-flop synchronizer holds the front end in
       reset for two hclk cycles after the system releases it. A first
       NONSEQ in that window completes OKAY and is lost.
     - high
     - The front end takes ``hresetn`` directly, because the AHB system
       releases it synchronously, and its release is timed as an AHB input.
       ``sym_rst_n`` keeps its synchronizer. Extended by R2-3.
     - ahb_reset (write and read in the first cycle after), sign-off
       recovery and removal timing
   * - DR-4
     - TABLE_LAST = 3, walk in entry 1 with entry 2 prefetched, superframe
       strobe pending at the period end. The decision can choose only the
       current or the prefetched entry, so it loads entry 2. A prefetch of
       entry 0 after the strobe is too late for strobes in the last two
       cycles of a period and for the first strobe after CTRL.EN. A bank
       flip at the strobe changes the bank inside a step.
     - high
     - A register copy of entry 0, so the decision chooses the current
       entry, the next one or entry 0. The bank flips at the decision edge
       of the superframe switch. The copy's refresh was changed by R2-1.
     - superframe (every phase, mid-dwell, first strobe after enable, swap
       pending)
   * - DR-5
     - A step decided at D needs the lane clock up to D+9 and the output
       register at D+10. When the next period is blank (underflow, CTRL.EN
       cleared or lit mask 0) and the gates follow only the current
       decision, edge D+9 (or D+8) is gated off and the vector leaves
       without column 7.
     - high
     - Lane gates held open through D+9 by a registered step window, and
       the output gate opened at D+10. Replaced by the registered windows of
       R2-4.
     - blank
   * - DR-6
     - Scheduler running a dwell with lit mask 0 and no input, which is the
       idle case of the power limit. "Every lit slot non-empty" holds
       trivially, so a step starts in each period, all lane gates stay open
       and the coefficient SRAMs are read. Idle was estimated at 25 to 33 %
       of full load against the 15 % limit.
     - high
     - A step also needs a non-zero lit mask. Such a period is blank without
       an underflow, and no lane gate or coefficient chip select opens.
     - workload (idle window with lit mask 0), idle-power script
   * - DR-7
     - The SRAM address and mask pins carry a slew limit of 0.04 ns. At ss
       even sky130_fd_sc_hd__buf_16 gives 47 ps into one pin, so 184 pins
       fail the electrical check whatever repair does.
     - medium
     - The pins are listed as macro pins with that reason, held to the
       constraints' transition limit, and a strong driver is placed beside
       each.
     - sign-off electrical check, floorplan check in CI (driver distance)
   * - DR-8
     - The macro rows need 40 + 683.1 + 3 x (60 + 479.78) = 2,342.4 um, not
       the 2,306 um that left 270 um at the east end. u_fifo0 had no west
       channel for its port-0 pins. The port-1 address bits lie near the
       south-east corner, not along the east side. Taps were left out of the
       utilization.
     - medium
     - Both rows start 40 um inside the west edge, port-1 addresses are
       reached through the gap east of each macro, and taps count in the
       utilization. The outline was recomputed (east region 263.9 um) and is
       recomputed again from the first synthesis.
     - floorplan check in CI, global route overflow at placement
   * - DR-9
     - ``NUM_LANES`` = 4 gives a 16-cycle period, so the worst latency is 35
       cycles and the throughput halves.
     - low
     - None in the design, because 8 lanes is planned. The specification
       records that only 8 lanes meets it, and the planned size is
       corrected if 8 lanes is far from 37,000 cells.
     - first synthesis cell count, recorded under runs/
   * - DR-10
     - With the switching guard, a vector whose last symbol arrives just
       before a guarded dwell switch leaves up to 19 + 8 x 15 = 139 cycles
       later, and guard periods clock the lanes, under the same limits.
     - low
     - The latency limit counts unguarded periods. The guard revision's
       latency and idle runs program a guard of 0, and the guard has runs of
       its own.
     - guard revision: latency at a guard of 0, guard runs at 0, 1 and 15
   * - R2-1
     - A sym_clk reset cleared the register copy of dwell entry 0 while the
       table is kept. A restart without reloading the table ran entry 0 as
       length 0 with lit mask 0.
     - high
     - While CTRL.EN is 0 the copy is reloaded from the table in every cycle
       (block interface, section 7.2).
     - sym_reset (restart without reloading the table)
   * - R2-2
     - The host-interface section of the plan still used a synchronized
       toggle, which its clocking section forbids. A toggle pair falls out of
       step when one side alone is reset, so a request is replayed.
     - high
     - Four-phase level handshake throughout.
     - sym_reset, ahb_reset (after odd and even access counts)
   * - R2-3
     - After a short ``hresetn``, an acknowledge that answers a request from
       before the reset could complete a new access, and a new address could
       overwrite the hold registers, which have no reset, while the old
       request is served.
     - high
     - The front end raises no request before the 16th hclk edge after
       ``hresetn`` rises, and loads the hold registers only when it raises
       the request (block interface, section 5.2).
     - ahb_reset (reset of one cycle, access in the first cycle after)
   * - R2-4
     - The next step's decision edge, which is D+8 of the current step,
       cleared the accumulators while columns 6 and 7 were still added at
       D+8 and D+9. A change from lit to unlit at D+8 closed the gate for
       D+9.
     - high
     - Column 0's product is loaded at D+2 with no clear. Each step's mask is
       kept until its D+10 (``prev_mask``), and lane gates open from the
       registered windows ``step_mask[b] | (phase 0 & prev_mask[b])``. The
       output register is opened from the period phase and loads zeros in
       the first blank period. No lane register acts at D, so the path from
       the decision to the lane gates is removed.
     - blank (a step followed by each kind of blank), random
   * - R2-5
     - The schedule after TABLE_LAST without a superframe strobe was
       undefined.
     - medium
     - Blank periods with nothing consumed and no underflow counted,
       STATUS.TABLE_END and its interrupt, until the next strobe.
     - superframe (tables shorter and longer than the superframe)

The first review also found the one-cycle multiply-accumulate to be the
tightest path at ss, with a slack between -0.5 and +1.9 ns depending on the
multiplier structure that synthesis builds. It is not a fault of the plan,
because the latency chain leaves no cycle for a second stage. It is watched at
the first synthesis and placement.

Switching guard revision
========================

The plan of the switching guard (specification, section 16, and block
interface, section 8) was reviewed against the requirements by a reader who
had no part in it, by working concrete cases through it, before its RTL was
final.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - Entry A (lit mask 0xFF) steps up to D0-8 and entry B (0x0F) follows
       a switch at D0 with GUARD = 1. Lanes 4 to 7 are clocked last at D0+1
       and stay dark for the rest of the guard, and a guard into an entry
       with lit mask 0 clocks no lane. The requirements hold the guard with
       the lanes still clocked.
     - high
     - Every lane is clocked in a guard through one shared term,
       ``lane_enable[b] = step_mask[b] | (phase == 0 & prev_mask[b]) |
       guard_active``, with no lit mask in it. Idle power at GUARD = 0 is
       unchanged. The output register still takes only the lanes in
       ``prev_mask``, and the next step loads its lanes at D+2.
     - gate-enable check (lane gates in a guard), guard (GUARD = 1 and
       15, blank entries)
   * - G-2
     - The block interface kept the dwell count and the walk still at the
       edges that begin guard periods. At D0 the walk moves, and De, which
       ends the last guard period, was left to the base rules, so with
       GUARD = 1 and a length-1 entry the section contradicted rule 3 of
       its step decision.
     - medium
     - The list is split. Edges that begin a guard period start no step,
       consume nothing and count no underflow. Edges D0+8 to De hold the
       dwell count and the walk unless a superframe switch or a stop acts.
     - guard (back-to-back switches, GUARD = 1)
   * - G-3
     - The block interface said that the accumulators do not change in a
       guard. At D0+1 the lanes of the step decided at D0-8 add column 7,
       and a lane idle before the guard adds its stale product, so a check
       written from that sentence fails at D0+1.
     - medium
     - The interface says that the accumulators have no defined value from
       D0+1 until the next step loads them, and the specification gives the
       reasons why none of it reaches the ports.
     - guard, guard_random (every vector after a guard against the model)
   * - G-4
     - ``sym_rst_n`` inside a guard. The plan gave no reset for
       ``guard_count`` and ``guard_active``. Without one the flag holds
       through the reset and clocks the lanes after it.
     - medium
     - Both flops have an asynchronous reset to 0 in the RTL, and the
       documents now say so. A sym_clk reset ends the guard at once, and no
       lane is clocked by it during or after the reset.
     - guard (resets mid-guard), gate-enable check (lane gates in and
       after a reset)
   * - G-5
     - GUARD = 1, entry B of length 1 and lit mask 0xFF, then entry C with
       lit mask 0, symbols waiting. At De the hold keeps B and steps while
       the dwell count already stands at B's last period. A term that
       anticipates from the dwell count expects C there and closes the FIFO
       gate while a step starts.
     - medium
     - Every term that the decision takes registered ahead holds through a
       guard or is gated by ``guard_active``. ``step_possible`` is the OR of
       the three ready terms, so the step at De is covered by
       ``ready_current``. The RTL already met this. An assertion that every
       step has ``step_possible`` was added to the scheduler.
     - guard (length-1 entry before a blank entry), gate-enable check
       (FIFO gate at De)
   * - G-6
     - GUARD = 15, a symbol taken at D0-9 and a strobe in the last guard
       period, which restarts the guard at De. The symbol leaves 259 cycles
       later (19 + 16 x 15), not within 8G cycles.
     - low
     - Each guard that a symbol waits through adds 8G cycles, and a guard
       restarted by a strobe counts again.
     - guard (superframe restart, GUARD = 15)
   * - G-7
     - The base host run writes 1s to CTRL bits [11:8] and expects 0, which
       the guard revision reads back as 15.
     - low
     - The documents give CTRL[11:8] as 0 in the base revision and GUARD in
       the guard revision. The guard revision's testbench expects GUARD in
       those two reads. The run writes CTRL to 0 before any strobe, so no
       guard starts.
     - host on the guard revision's testbench, base runs at GUARD = 0
   * - G-8
     - "At every port" includes ``scan_out``. In shift mode the chains are
       longer by the new flops, so the guard revision differs from the base
       at GUARD = 0.
     - low
     - The claim covers every functional port in functional mode. The
       specification gives the chains with the nine new flops, at most 219
       of 300.
     - base runs at GUARD = 0, scan shift simulation of the guard layout
   * - G-9
     - The register of the previous step's mask had two names,
       ``previous_mask`` in the guard sections and ``prev_mask`` elsewhere
       in the specification.
     - low
     - The guard sections use ``prev_mask`` and name the RTL signal once.
     - none (document)
   * - G-10
     - The block interface said that four of its five guard decision rules
       are those of the base step decision, which has only four rules, and
       whose rules 3 and 4 are the guard's 4 and 5.
     - low
     - Rules 1 and 2 extend the base rules 1 and 2, rule 3 is new, and rules
       4 and 5 are the base rules 3 and 4.
     - none (document)
   * - G-11
     - ``hold`` was given as "the scheduler runs and the period ending at D
       is a guard period", without ``!sf_pending & enable``, and the base
       terms it builds on were defined in neither document.
     - low
     - The specification gives every decision term in full. ``hold`` takes
       the same ``sf_pending`` as ``take_entry0``.
     - guard (strobe inside a guard, EN cleared mid-guard), guard_random
   * - GN-1
     - GUARD = 1 and 15: the blank vectors, the old vector at D0+2, the
       entry's first step at D0+8G and its dwell end at D0+8(G+L).
     - no fault
     - none needed
     - guard (GUARD = 0, 1 and 15)
   * - GN-2
     - Strobes at phases 0, 3 and 6 of the first and a later guard period,
       with and without a swap, a strobe sampled at a decision edge, a
       strobe in the last guard period, and GUARD written to 0 in a guard
       before a strobe.
     - no fault
     - none needed
     - guard (strobe inside a guard with and without a swap, superframe
       restart)
   * - GN-3
     - Length-1 entries at GUARD = 1 and 15: guard and step alternate, and
       the next entry is read at D0+1.
     - no fault
     - none needed
     - guard (back-to-back switches)
   * - GN-4
     - GUARD written during a guard and between guards.
     - no fault
     - none needed
     - guard (GUARD written mid-guard), guard_random
   * - GN-5
     - ``hresetn`` in a guard, and the port values through a ``sym_rst_n``
       in a guard.
     - no fault
     - none needed
     - guard (resets mid-guard)
   * - GN-6
     - The last step before a guard gets column 7 at D0+1 and leaves at
       D0+2, and the first step after it gets column 0 at De+1 and loads at
       De+2.
     - no fault
     - none needed
     - guard, gate-enable check (lane gates)
   * - GN-7
     - Table end, lit mask 0 on either side of a switch, CTRL.EN cleared in
       a guard, underflow at De, and the status bits in a guard.
     - no fault
     - none needed
     - guard (table end, blank entries, EN cleared mid-guard, underflow
       after a guard), guard_random
   * - GN-8
     - GUARD = 0: ``guard_active`` stays 0, latency 12 to 19 cycles, idle
       lane gates closed.
     - no fault
     - none needed
     - base runs at GUARD = 0, gate-enable check
   * - GN-9
     - The output gate around a guard, and FIFOs filling during a long
       guard (``sym_ready`` falls and no symbol is dropped).
     - no fault
     - none needed
     - gate-enable check (output gate), guard (GUARD = 15)

Rows GN-1 to GN-9 are the cases that found no fault. The runs guard and
guard_random belong to the guard revision's testbench (specification,
section 16.7), and the gate-enable check is its second testbench.

Speed grade at 100 MHz
======================

The plan of the 100 MHz grade (specification, section 17) came with four
findings of its own review, S-1 to S-4. The grade's RTL change was then
reviewed against the requirements and the plan by a reader who had no part
in it, who worked concrete cases through the arithmetic and the register
logic and synthesized the lanes alone, before any layout of the grade
existed. Its findings are SG-1 to SG-12. Runs r20 and r21 are the grade's
first two layouts with their sign-off runs, and the runs named below are
described in the specification, sections 14.2 and 17.7. Row S-5 was found
by the grade's first sign-off run, r20, and not by a review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - ``u_scheduler.phase[1]`` to ``u_regs.underflow_count[15]`` has
       +1.98 ns at 12.5 ns, so -0.52 ns at 10 ns. The event passes the
       counter's clear, saturation and increment and the interrupt OR.
     - high
     - The cleared and incremented counts are formed ahead and the event
       is the last select; the interrupt level ORs the event in last.
       +1.89 ns at 10 ns in run r20 (flow parasitics).
     - sign-off setup at ss (r20, r21); host proof; host run at 10 ns
       (r24)
   * - S-2
     - Carry-save accumulation moves the carry-propagate addition into the
       output path, which has +0.64 ns left at 10 ns.
     - high
     - The lanes load 1024 at column 0 and add sum and carry beside the
       lane, so the output stage shifts and saturates. Accumulator to
       ``vec_data`` has +1.00 ns at 10 ns in run r20.
     - sign-off setup at ss (r20, r21); lane check; arithmetic run
   * - S-3
     - The layout scripts had no revision hook, and every stage's stamp
       holds its scripts, so a hook rebuilds the base revision.
     - medium
     - One hook, a revision settings file read after the stage settings.
       The base DEF is compared with release 1.1's by digest.
     - base DEF digest in ``make signoff``; guard revision's frozen
       check in the release run
   * - S-4
     - The drop estimate scaled the clock only, while the new flops and
       logic draw more and the block's share falls.
     - low
     - Every SRAM is fed at both ends of its bars, and the share is
       derived again from the grade's full-load power (section 17.6).
     - sign-off IR (r20, r21); idle-power check
   * - S-5
     - The testbench ran hclk at exactly 20 ns with a phase of 3.141 ns in
       its directed runs. At 10 ns that is twice sym_clk and in phase, so
       host writes reach sym_clk edges of one parity only, and the runs
       blank, host and superframe never met their EN write on a decision
       edge, IRQ_STATUS clear on an underflow and SWAP write on a
       superframe switch, on the frozen RTL as on the grade's. At 12.5 ns
       the same clocks give five relative phases only. The review had taken
       the testbench as independent of the period.
     - high
     - The testbench's hclk is stretched at random, about one low phase in
       16 by up to one vector period, so that its phase moves through whole
       sym_clk periods at any period, and each one-edge case is tried until
       it is met, up to 96 attempts. The runs print the cases met as
       figures. The testbench change adds stimulus and changes three
       checks, each named in run record r24.
     - the twelve runs at 10 ns on the grade and at 12.5, 11 and 10 ns on
       the frozen RTL (r24); sign-off's coverage, mutant and gate-level
       checks of the grade (r24)
   * - SG-1
     - In synthesis of the lanes alone at 10 ns, the grade's loop was
       -0.29 ns against the frozen -0.39 ns, so the carry-save form showed
       no gain there.
     - high
     - None in the RTL. In the layout the loop is +0.85 ns at 10 ns
       (r20) against +1.22 ns at 12.5 ns for the frozen lanes in run r19,
       a gain of 2.1 ns at the same clock.
     - path table of runs r19 and r20; sign-off setup at ss
   * - SG-2
     - The output path, sum and carry added, shifted and saturated, was
       -0.18 ns in the same synthesis, before the wire to the east edge.
     - high
     - None in the RTL. The placer keeps each lane's adder beside its
       flops; the path is +1.00 ns at 10 ns in run r20.
     - path table of run r20; sign-off setup at ss
   * - SG-3
     - At +period_ns=10 the locked testbench's hclk is phase-locked at
       twice sym_clk, so its blank, host and superframe runs miss their
       one-edge cases (EN at a decision, clears at an underflow, SWAP at a
       switch) on the frozen and the grade RTL alike. These are the cases
       that the register change rewrote.
     - high
     - The testbench's hclk was made asynchronous in fact (row S-5), and
       the host side is proved equal to the frozen one.
     - blank, host and superframe runs at 10 ns (r24); host proof
   * - SG-4
     - The rewritten saturation of UNDERFLOW_COUNT at 0xFFFF is reached by
       no run.
     - medium
     - Equal to the frozen logic in all four cases by hand, and covered by
       the proof.
     - host proof
   * - SG-5
     - The held clear still passes the 16-bit compare and increment, so
       the maximum-delay path keeps little margin.
     - medium
     - None needed: the path is +2.72 ns against the 10 ns bound in run
       r20.
     - sign-off maximum-delay check
   * - SG-6
     - The decision to underflow path is mostly wire across the south
       macro row, and the rewrite saves about one gate.
     - medium
     - None needed: +1.89 ns at 10 ns in run r20.
     - sign-off setup at ss
   * - SG-7
     - The lanes and output grow from about 20,800 to 27,000 cells, and
       the utilization at the given core to about 48 %.
     - medium
     - Accepted: 30,848 synthesized cells against the 35,000 planned,
       utilization 48.8 % placed and 49.0 % routed against the floorplan
       check's 50 % for a given core. Global routing ends with 3 gcell
       edges over by one track in the host band (the base revision has 5),
       and the router leaves no marker (r21).
     - floorplan check; synthesis cell count (r21)
   * - SG-8
     - The drop estimate leaves out the larger lane logic; at a full load
       of 55 to 65 mW the share falls to about 1.4 % and VDD would be over.
     - medium
     - The share is derived from the measured 52.9 mW (r21), 1.48 %.
       Feeding only the FIFOs at both ends gave 1.51 % on VDD (r20), so
       every SRAM is fed at both ends: 0.89 % and 0.87 % (r21).
     - sign-off IR against the block share goal
   * - SG-9
     - Bit 0 of each carry word is always 0 but was kept as 16 flops.
     - low
     - The carry words start at bit 1, so the lanes add 432 flops.
     - synthesis register count (r21)
   * - SG-10
     - Scan chains grow from about 210 to about 270 flops.
     - low
     - None needed: 270 or 271 a chain against 300 (r21).
     - floorplan check; scan flush
   * - SG-11
     - The new flops sit behind the lane gates, so idle power should not
       rise.
     - low
     - None needed: 7.67 % against 15 % (r21).
     - idle-power check; gate-enable check
   * - SG-12
     - The six ``hold_*_write`` flops load with the address and have no
       reset. Are they covered by the crossing scheme?
     - low
     - None needed: the constraints and the crossing entry take them by
       their ``hold_`` names.
     - sign-off crossings and maximum-delay checks

The reader's synthesis of the lanes alone (SG-1, SG-2) had ideal clocks and
no repair, and its figures are estimates. The reader also ran the frozen
and grade lanes and rounding side by side on 30,254 vectors, with the
corners, rounding ties and saturation at both ends, and found no difference;
that run was seen to fail with the imaginary corrections ORed and with the
rounding constant left out.

Spare cells and the metal-only guard revision
=============================================

The plan for spare cells in the base revision and a metal-only guard
revision (specification, section 18) was reviewed by reading and arithmetic
against the requirements, the plan, the specification and the guard ECO's
script and run records of releases 1.1 to 1.3, before any spare was placed.
Its findings are M-1 to M-5. Row M-6 was found by the first layouts with
spares, in run r25, and not by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M-1
     - The guard's 42 logic cells of release 1.1 use 12 masters, and seven
       of them (a22o x5, a21o x4, and2b x4, or4, nor4, o31a, or3) were not
       in the planned mix, so 17 cells had no spare of their function.
       Rebuilt from basic gates the guard needs about 67 cells, and twice
       over 42 covers half of that.
     - medium
     - The guard logic is mapped onto the spare library first, which holds
       those AND-OR masters, and the islands in reach hold twice the mapped
       count of each master on top of a basic stock (specification, section
       18.2).
     - floorplan check of both revisions; the ECO script found a spare for
       each of its 48 gates and 9 flops (r25)
   * - M-2
     - GUARD[3:0] are sym_clk flops of bhp_regs on the sym_clk reset. The
       planned host-band spares were hclk flops on ``hresetn``, so a GUARD
       bit there would cross domains without a synchronizer, clear on an
       hclk reset alone and hold through a sym_clk reset, against section
       2.3. The nearest sym_clk spares were 600 um away.
     - low
     - Every island holds spare flops of each clock domain whose logic lies
       beside it, on that domain's local reset. The host band holds sym_clk
       flops on the reset of bhp_regs, and GUARD takes sym_clk flops with
       the reset source of bhp_regs (M-6).
     - sign-off crossings of the guard revision; each reset alone in the
       guard testbench; the ECO's register table (r25)
   * - M-3
     - The planned frozen keep list compares cells, places, sinks and pin
       shapes, not wires. A whole-database detailed route moves neighbouring
       nets and clock trunks, so an ECO that reroutes the sym_clk trunk or
       changes met4 would pass.
     - medium
     - The changed nets are routed with every other net held as special
       wiring, and an own check compares every net outside the changed set,
       clock nets included, with the base's routed DEF. met4 could not be
       held exactly on the changed nets and is left out of the frozen layers
       with its reason (section 18.5).
     - own held-wiring check, seen to fail once; frozen check of the guard
       revision (r25)
   * - M-4
     - The ECO's antenna loop called repair_antennas with diode_2, which adds
       cells that change the base masks, and run r13 shows that sign-off's
       cell count of the ECO left 37 diodes out (2,461 against 2,498).
     - medium
     - No new cell for antennas: the route cures them with metal bridges,
       and spare diodes lie in every island. The GDS XOR fails on any change
       up to li1.
     - own GDS layer XOR, seen to fail once on a GDS with one moved cell;
       antenna and frozen checks of the guard revision (r25)
   * - M-5
     - The requirements keep a frozen design's scripts as they are for an
       ECO, and the plan added a spare stage to the released base. Spare
       flops stitched by location would also change the scan stripes
       (ceil(1,464 / 7) = 210 today), so the chain ends and the scan pins
       on the south edge would move and the base's abstract would change.
     - medium
     - The base's layout scripts are reopened once, for the spare stage,
       and frozen again at release 1.4. The stripes and the scan pins are
       set by the functional flops alone, and each spare flop joins the
       chain of its stripe.
     - digest of the new base DEF in make signoff; the base's PINS section
       against release 1.3's, by digest in make signoff; scan flush; chain
       lengths in section 18.4
   * - M-6
     - The plan put GUARD and its read-back in the host band beside
       bhp_regs. In this layout the CTRL register, its write decode and the
       read-back multiplexer of bhp_regs sit in the lane band, 600 um north
       of the host band. Read-back gates from the host island gave -2.91 ns
       of setup slack at ss and slews of 3.4 ns.
     - high
     - A regs island beside bhp_regs's register file holds GUARD and its
       write and read-back gates. The host island keeps its sym_clk flops on
       the reset of bhp_regs for changes of the host side.
     - guard paths' slack at ss and ff; sign-off timing of the guard
       revision (r25)

Compact derivative
==================

The plan for the compact derivative (specification, section 19) was reviewed
by reading and arithmetic against the requirements, the plan, the
specification, the floorplan and grid scripts and the run records of release
1.4, before its first layout. Its findings are C-1 to C-4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - The same 48.6 mA at full load in 3.80 mm2 is 12.8 mA/mm2 against
       10.4, so the assumed chip grid's drop rises from 1.11 % to about
       1.37 % and leaves the block 1.63 %. The base measures 1.57 % on VDD
       with each SRAM fed at one end, and the shorter die meets 10 met5
       lines instead of 13. Keeping the base's 1.8 % share would allow
       3.17 % per rail.
     - high
     - The block's share is derived again from the derivative's current
       density and held to 1.6 % by a goal of its sign-off configuration.
       Every SRAM is fed at both ends of its supply bars, as in the grade.
     - sign-off IR check of the derivative against its 1.6 % goal; the
       idle-power script's full-load power (r27)
   * - C-2
     - The plan let u_dwell leave the lane band. The rows leave at most
       61 um of width, and a band south or north of a row for u_dwell
       (421.5 um with keep-outs, plus a pin channel) leaves the lane band
       160 um or 23 um, and the prefetch read would cross a macro row.
     - medium
     - u_dwell stays in the lane band, beside the scheduler, over the FIFO
       columns. The host band folds into the lane band, chosen over a
       narrower core from the channel budget (specification, section
       19.4).
     - channel budget in the specification before the first layout; global
       route and setup of the decision loop at placement and sign-off (r27)
   * - C-3
     - At the base's width, 3.80 mm2 gives 1.603:1 for the die and 1.613:1
       for the core, outside the 1.6:1 allowed.
     - low
     - The aspect ratio is taken on the core, as the floorplan script and
       check measure it, and the outline is derived on the site and row
       grid: 2,437.08 x 1,523.20 um, 1.600, in a die of 3.796 mm2. The
       floorplan script's rule for the east region takes a setting, since
       that width leaves 54.6 um.
     - floorplan check of the derivative; sign-off's die area goal (r27)
   * - C-4
     - The CI floorplan check fixed utilization at 46 +/- 1.5 % and the
       aspect at 1.30 +/- 0.02, and needed the host island in a host band,
       so the derivative (about 57 %, 1.6:1, host band folded) would fail
       on every landing.
     - medium
     - The check holds each level to its own utilization, aspect range and
       outline, with the base's and the grade's values unchanged, and is
       seen to fail once on a bad derivative input.
     - CI floorplan check on the base, the grade and the derivative (r27)

Low-power revision
==================

The plan for the low-power revision (specification, section 20) was reviewed
by reading and arithmetic against the requirements, the plan, the frozen
RTL and the base revision's sign-off power check of release 1.5, before the
first layout. Its findings are L-1 to L-5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - The plan opened the coefficient macros' gate in the step window and
       for host access. Column 0 is read at the decision edge itself
       (``coefficient_read_enable = decision ? step : stepping``), and after
       any blank period ``stepping`` is 0 in the decision cycle, so the first
       step after EN, after an underflow, after a lit-mask-0 entry or after
       the walk's end would read stale data, and vec_data would be wrong at
       D+10.
     - high
     - The coefficient gate opens with the FIFO gate's decision term
       (``step_possible``), the step window and host access.
     - gate-enable check, which requires the gate open in the decision cycle
       of every step and counts steps after a blank period in every run; the
       testbench fails in all twelve runs without the decision term (r29)
   * - L-2
     - u_dwell reads entry 0 in every cycle while CTRL.EN is 0. A gate opened
       only for the prefetch and host access never makes that read, so the
       first superframe switch after EN, and the restart after sym_rst_n
       without a table reload, take a stale or unknown entry.
     - high
     - The dwell gate opens with ``dwell_read_enable`` or host access. Idle
       runs with EN at 1, so this costs no idle power.
     - gate-enable check against the model's table reads; the testbench,
       which fails without the CTRL.EN term in ten runs on the ports and in
       the other two on the RTL's gate assertion (r29)
   * - L-3
     - The plan gated the register file's sym_clk flops with the
       synchronized write. IRQ_STATUS, UNDERFLOW_COUNT, DROP_COUNT, the
       interrupt level, the response register and the handshake change
       without a host write, so a superframe strobe with no host access
       would leave irq low and reads would return stale hrdata.
     - high
     - Only CTRL.EN, TABLE_LAST and IRQ_ENABLE are gated, with the
       synchronized write, and the response register with its load term.
       Status, counters, interrupt level and handshake stay ungated.
     - gate-enable check, which counts status and counter changes with no
       host access in every run; the testbench's interrupt, counter and host
       runs (r29)
   * - L-4
     - The budget took the whole 3.69 mW of the rebuffer group as saved, but
       removing a buffer leaves its wire, and the group's switching power
       (3.08 mW) is mostly wire that the original driver then charges. The
       group table also left 0.9 mW unassigned, and the measures gave 1.8 to
       2.6 mW against the 2.42 mW needed.
     - medium
     - Cause 1 is budgeted from the buffers' internal power and input load,
       each new gate is charged to its measure, the table is completed, and
       two fallbacks were named before layout. On layout, cause 1 gave
       0.56 mW, because the limits' repair then put 2,455 buffers on the same
       long nets.
     - sign-off power check by kind and instance group for each measure, in
       the run record's before-and-after table (r29)
   * - L-5
     - The review expected the PINS digest to fail on net names, because chain
       ends and net names differ in a new netlist. On the base's routed DEF
       every pin's net carries the pin's own name, scan_out included, so the
       section holds names and geometry only.
     - none
     - No change. A PINS section that differs in any way fails the check,
       which is the intent.
     - ``make signoff``'s PINS digest of the low-power revision (r29)

Guard revision of the low-power revision
========================================

The plan for the guard revision of the low-power revision (specification,
section 21) was reviewed against the requirements, the plan, release 1.6's
layout and power figures, and the guard and low-power patches of the RTL
and of the gate-enable top, before the ECO was written. Its findings are
LG-1 to LG-5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LG-1
     - The plan opened an island for good by moving its gate's enable to the
       tie cell's high output. The guard takes flops of the regs and
       scheduler islands, which hold 12 and 14 of the 54 spare sym_clk
       flops, so both branches and all their flops would run in every
       cycle: about 0.16 mW, which gives at least 13.59 mW against the goal
       of 13.5 mW.
     - medium
     - Each island's enable moves to the enable net of an existing root gate
       that covers its flops' changes. The tie serves only flops that change
       in every cycle. The specification (section 20.5) and the integration
       notes (section 12) are corrected. The tie was measured on the same
       layout: 13.61 mW against 13.44 mW.
     - sign-off power check of the level on the guard's workload run, by
       kind and instance group (r31)
   * - LG-2
     - The low-power gate-enable top expects the lane enables from the lit
       masks alone and a switch whenever the dwell runs out. With
       TABLE_LAST = 3, length-1 entries and GUARD = 1, the first guard
       period gives lane enables 0xFF where 0 is expected, and the model
       holds where the top expects a switch ("dwell read select 0 in phase
       0, expected 1"). The low-power and guard patches of the top also
       rewrite the same parts and cannot be applied in turn.
     - medium
     - One merged gate-enable patch for this level: the lane rule takes the
       guard period, and the switch term without a strobe waits for the last
       guard period.
     - gate-enable check, whose guard runs count GUARD = 15, several GUARD
       values, length-1 switches at GUARD = 1, swaps and CTRL.EN falling in
       a guard, and fail without either guard term (r31)
   * - LG-3
     - The plan let the islands that make the fewest gate moves take all nine
       guard flops, so all could sit in the scheduler island on the decision
       enable. A host write of CTRL = 0x0101 served in phase 3 then finds
       the island gate closed, GUARD stays 0 while the RTL holds 1, CTRL
       reads back 0x0001 and the next switch starts no guard.
     - medium
     - One island for each enable: GUARD from the regs island on the
       register gate's enable, the count and flag from the scheduler island
       on the decision gate's enable.
     - equivalence of the ECO netlist with the patched RTL; the guard
       revision's host and guard runs on the final netlist (r31)
   * - LG-4
     - The plan asked for an assertion that no flop of an opened island
       changes while its gate is closed. The island gates exist only in the
       layout, and the gate-enable check simulates the RTL, so such an
       assertion could only check the RTL's gate.
     - low
     - The ECO's own island-gate check lists each opened island gate with
       its GATE net and fails unless that net is the enable of the root gate
       that the settings name.
     - island-gate check, seen to fail with the two enables swapped (r31)
   * - LG-5
     - New settings in the guard ECO scripts rerun the base's guard ECO, and
       its frozen and held-wiring checks compare it only with the base's
       layout, so another choice of spares would still pass unnoticed.
     - low
     - The base guard revision's final DEF of release 1.6 gets a digest
       checked in ``make signoff``, as does the low-power revision's routed
       DEF, from which this level starts.
     - ``make signoff``'s DEF digests (r32)
