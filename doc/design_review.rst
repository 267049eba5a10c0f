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
       state turns accesses into ERROR. Hold registers have no reset.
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
