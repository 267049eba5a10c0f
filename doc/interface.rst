.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers and cycle behaviour of sifnos_bhp
.. ----------------------------------------------------------------------

=====================================
Sifnos-BHP precoder: block interface
=====================================

1 Overview
==========

``sifnos_bhp`` takes 24-bit complex symbols for eight slots on a valid/ready
link, keeps them in per-slot FIFOs and, once per vector period of eight
``sym_clk`` cycles, multiplies the vector of lit-slot symbols by the 8x8
complex matrix of the current illumination pattern. The eight results leave
on a 192-bit bus with eight lit flags and a strobe. A dwell table and two
banks of coefficients are loaded by a host over AHB-Lite.

This document gives everything that is visible at the ports and in the
registers. A testbench and a reference model can be written from it alone.
Cycle numbers refer to rising edges of ``sym_clk`` unless ``hclk`` is named.
A signal is 1 at an edge when that edge samples it as 1.

2 Ports
=======

2.1 Port list
-------------

All ports are listed below. Directions are seen from the block.

=================  =====  =====  =======  ==========================================
Port               Dir    Width  Clock    Function
=================  =====  =====  =======  ==========================================
sym_clk            in     1      \-       symbol clock, 80 MHz
sym_rst_n          in     1      async    reset of the sym_clk domain, active low
sym_valid          in     1      sym_clk  symbol offered
sym_ready          out    1      sym_clk  symbol can be taken
sym_data           in     28     sym_clk  slot [27:24], Q [23:12], I [11:0]
sf_strobe          in     1      sym_clk  superframe strobe, one cycle
vec_strobe         out    1      sym_clk  one cycle in every vector period
vec_lit            out    8      sym_clk  beam b carries data
vec_data           out    192    sym_clk  beam b in [24b+23:24b], Q high, I low
hclk               in     1      \-       AHB clock, 50 MHz, asynchronous
hresetn            in     1      hclk     AHB reset, active low
hsel               in     1      hclk     slave select
haddr              in     13     hclk     byte address
htrans             in     2      hclk     transfer type
hwrite             in     1      hclk     write
hsize              in     3      hclk     transfer size
hready             in     1      hclk     bus ready
hwdata             in     32     hclk     write data
hrdata             out    32     hclk     read data
hreadyout          out    1      hclk     transfer done
hresp              out    1      hclk     0 OKAY, 1 ERROR
irq                out    1      hclk     interrupt, active high
scan_en            in     1      \-       scan shift enable
scan_mode          in     1      \-       scan test mode
scan_in            in     8      \-       scan chain inputs
scan_out           out    8      \-       scan chain outputs
=================  =====  =====  =======  ==========================================

In functional use ``scan_en`` and ``scan_mode`` are 0. Scan chain 7 belongs to
``hclk``, chains 0 to 6 to ``sym_clk``. The chains are stitched in the layout,
so in the RTL ``scan_out`` is 0 and ``scan_in`` is unused.

2.2 Numbers and formats
-----------------------

Symbols are signed 12-bit integers. Coefficients are signed Q1.11 values,
12 bits each. A complex value of 24 bits holds I in its low 12 bits and Q in
its high 12 bits. Slots 0 to 7 are the cluster's beams, and slot k of the
input is beam k of the output.

3 Resets
========

3.1 sym_clk domain
------------------

``sym_rst_n`` is asserted asynchronously. Its release passes through a
two-flop synchronizer, so the domain leaves reset at the second rising edge of
``sym_clk`` after ``sym_rst_n`` rises. That edge is called E2 below, and
cycle 0 is the cycle that begins at E2. The first register update is at the
edge that ends cycle 0.

A reset of this domain empties the FIFOs, stops the scheduler (CTRL.EN = 0),
selects bank 0 as active, clears every pending request and returns every
register to the value in section 6. The SRAM contents (dwell table and both
coefficient banks) are kept. During the reset and in cycle 0:

* ``sym_ready``, ``vec_strobe``, ``vec_lit`` and ``vec_data`` are 0;
* every AHB access completes with ERROR, including one already waiting
  (section 5.4), except one whose acknowledge was already crossing when the
  reset began (section 5.3).

3.2 hclk domain
---------------

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``
by the AHB system, so the front end uses it directly. The first ``hclk`` edge
with ``hresetn`` high may already sample a transfer. A reset of this domain
alone returns the front end to idle. An access in flight at that time may or
may not take effect on the ``sym_clk`` side, and its response is discarded.
During the reset ``hreadyout`` is 1, ``hresp`` is 0 and ``hrdata`` is 0.

Either reset may be asserted alone, for any length of time, at any time.
No acknowledge from before a reset completes a later access, and no request
from before a reset is served after it (section 5.4).

4 Symbol and vector path
========================

4.1 Symbol link
---------------

A symbol is taken at a rising edge T where ``sym_valid`` and ``sym_ready``
are both 1. It is held in a link register during the next cycle and written to
its slot's FIFO at edge T+1. A symbol whose slot field is 8 to 15 is taken
and dropped at T+1: DROP_COUNT increments and IRQ_STATUS.DROP is set.
``sym_valid`` may fall without a transfer.

Each slot has a FIFO of 128 symbols. Its occupancy ``occ[k]`` counts a symbol
from edge T+1 and stops counting it at the step decision that consumes it
(section 4.3). Its read-pending flag ``pend[k]`` is set at the decision edge D
of a step in which slot k is lit, and cleared at edge D+k+1, unless another
step sets it at that edge.

``sym_ready`` is a register. At each rising edge it is loaded with 1 when
the domain is out of reset and every slot has ``occ[k] + pend[k] <= 125``,
using the values before the edge, and with 0 otherwise. It never depends on
``sym_data``. The margin of three covers the symbol in the link register, the
one taken at that edge and the one that may be taken at the next.

``sym_ready`` is common to all slots, so a full FIFO stops the link for every
slot. The source must not offer a slot more than 125 symbols ahead of the
steps that consume it. A FIFO that no coming step drains stops the link until
a ``sym_clk`` reset.

4.2 Vector period
-----------------

A period counter runs from 0 to 7 and is 0 in cycle 0, so period boundaries
lie at the edges that end cycles 7, 15, 23 and so on. The cycle in which the
counter is 7 is the decision cycle, and the edge D that ends it is the
decision edge of that period.

4.3 Step decision
-----------------

At every decision edge D the scheduler takes the following actions, in this
order of priority, using the state before the edge.

1. Superframe switch. If a strobe is pending (``sf_strobe`` was 1 at an edge
   after the previous decision edge, up to and including D-1), the strobe is
   cleared. If a swap is pending, the active bank flips and the swap is no
   longer pending, and IRQ_STATUS.SWAP is set. IRQ_STATUS.SUPERFRAME is set.
   If CTRL.EN is 1, the scheduler runs from entry 0: index 0, its lit mask,
   pattern and length. If CTRL.EN is 0, the scheduler stops.
2. Otherwise, if CTRL.EN is 0, the scheduler stops.
3. Otherwise, if the scheduler runs and its dwell count has reached the last
   period of the entry, the next entry is taken: index i+1 when
   i < TABLE_LAST, else the walk ends (STATUS.TABLE_END = 1,
   IRQ_STATUS.TABLE_END set) and every period is blank, with nothing
   consumed and no underflow counted, until the next superframe switch.
4. Otherwise the scheduler stays in its entry and counts one more period.

``sf_strobe`` is ignored during the reset and at E2, and a strobe sampled
at D itself is acted on at D+8. A strobe and a dwell end
in one period give entry 0. Several strobes before one decision edge count as
one. A scheduler that is stopped starts only at a superframe switch with
CTRL.EN = 1, so the first period after CTRL.EN is set runs entry 0 from the
first strobe.

An entry of length L (L = 0 means 65,536) lasts exactly L periods, counted
from the decision edge that selects it. The period that follows the decision
edge uses the selected entry's lit mask M and pattern P. It is a step when
the scheduler runs, M is not zero and ``occ[k] >= 1`` for every k in M (values
before D). A step consumes one symbol from each lit slot (``occ[k]`` drops by 1
at D). When the scheduler runs, M is not zero and some lit slot is empty, the
period is blank, nothing is consumed, UNDERFLOW_COUNT increments and
IRQ_STATUS.UNDERFLOW is set. The dwell count advances in every period, blank
or not, so dwell switches stay on the symbol timeline. A late symbol is not
dropped, so after an underflow the lit slots that held a symbol run one
period behind the dwell timeline. The source keeps the timeline by offering
every symbol before the decision edge of its period.

4.4 Vector arithmetic
---------------------

For a step with lit mask M and pattern P in bank B, let ``s[k]`` be the symbol
consumed from slot k (0 for k not in M) and ``c[b][k]`` the coefficient of
beam b in column k of pattern P, bank B (section 7.3). For each beam b

* ``acc[b] = sum over k of c[b][k] * s[k]``, complex, in full precision;
* each part of ``y[b]`` is ``(acc + 1024) >>> 11`` (arithmetic shift, so
  rounding is half up), saturated to -2048 .. 2047.

4.5 Vector output
-----------------

``vec_strobe`` is 1 in every cycle whose period counter is 2, and 0 otherwise,
so it is first high in cycle 2. ``vec_lit`` and ``vec_data`` change only at
the edge that raises ``vec_strobe``, and hold until the next such edge.

The step decided at edge D leaves at edge D+10: ``vec_lit = M`` and beam b of
``vec_data`` is ``y[b]`` for b in M and 0 otherwise. A blank period gives
``vec_lit = 0`` and ``vec_data = 0`` at its D+10. The vectors that leave at
the edges that begin cycles 2 and 10 are blank.

4.6 Throughput and latency
--------------------------

With all slots lit and symbols offered in every cycle, a vector leaves in
every period, 8 cycles a vector. The latency of a vector runs from the edge T
at which the last of its symbols is taken to the edge at which ``vec_strobe``
rises with it. The earliest decision that can use a symbol taken at T is at
T+2, so the latency is 12 cycles when T+2 is a decision edge and 19 at worst.
The limit is 19 cycles. The latency holds for a vector whose symbols find
their FIFOs empty and whose step starts at the first decision that can use
them.

5 Host interface
================

5.1 Transfers
-------------

The slave samples a transfer at an ``hclk`` edge where ``hsel``, ``htrans[1]``
and ``hready`` are 1. ``htrans`` IDLE and BUSY get a zero-wait OKAY. Only word
transfers are served: ``hsize`` other than 2 gives ERROR at once, from the
front end, with the two ERROR cycles as the first cycles of the data phase.
Every other transfer crosses to the ``sym_clk`` side, unaligned and unmapped
ones included, and stalls with ``hreadyout`` low until that side has served
it. An ERROR from that side starts in the cycle after the edge that takes the
acknowledge. An ERROR takes two cycles, the first with ``hreadyout = 0, hresp = 1`` and
the second with ``hreadyout = 1, hresp = 1``. ``hrdata`` is 0 except in the
last cycle of a read that completes with OKAY. Outside its own data phases
the slave drives ``hreadyout = 1`` and ``hresp = 0``.

5.2 Front end states
--------------------

The front end keeps the transfer's address and direction from the address
phase. It raises its request at an ``hclk`` edge at which all of these hold:
the transfer is in its data phase, the synchronized acknowledge is 0, the
synchronized ``sym_clk`` reset state is 0, and the edge is the 16th ``hclk``
edge after ``hresetn`` rose or a later one. At that edge it loads the hold
registers with the address, the direction and ``hwdata``. At the first edge at
which the synchronized acknowledge is 1 it takes the response and drops the
request, and the transfer completes in the next cycle. At an edge of the data
phase at which the synchronized ``sym_clk`` reset state is 1, the request is
dropped and the transfer completes with ERROR, whatever the acknowledge.

The 16-edge wait after ``hresetn`` lets an acknowledge that answers a request
from before the reset rise and fall before a new request can rise, and keeps
the hold registers still while the ``sym_clk`` side may be reading them. A
transfer sampled in the first cycle after ``hresetn`` rises is therefore
served after that wait.

5.3 Crossing timing
-------------------

Request, acknowledge, the ``sym_clk`` reset state and the interrupt each cross
through a two-flop synchronizer. The ``sym_clk`` side serves a request at the
first edge S at which its synchronized request is 1 while it is idle:

* a register write takes effect at S, and logic that samples the register at
  S sees the old value;
* a register read returns the value before S;
* an SRAM write or read is issued at S, a read's data is taken at S+1;
* the acknowledge rises at S+1 for an SRAM read that is served without
  ERROR, and at S otherwise.

The acknowledge stays high until the first edge that samples the synchronized
request as 0, and falls at that edge. The response registers (read data and
error flag) change only when the acknowledge rises, and keep their values
through a ``sym_clk`` reset. An acknowledge that is already crossing when the
reset begins therefore completes its transfer with the response that the
access was served with, unless the synchronized reset state ends it with
ERROR first (section 5.2).

The synchronizer of the request into ``sym_clk`` resets to 1, so a request
that is still high after a short ``sym_clk`` reset is never taken for a new
one. The synchronizers of the acknowledge, the reset state and the interrupt
into ``hclk`` reset to 0. ``irq`` is the output of its synchronizer, whose
input is a ``sym_clk`` register loaded at every edge with the OR of
IRQ_STATUS AND IRQ_ENABLE as they stand after that edge. The address, direction and write data registers that cross
have no reset, and are read only while the request is high.

5.4 Resets and the crossing
---------------------------

After its own reset the ``sym_clk`` side is not ready: it serves nothing and
reports its reset state as 1 until the first edge that samples the
synchronized request as 0. While the front end sees that state, it completes
every transfer with ERROR and raises no request. A request from before a ``sym_clk`` reset is therefore
never served after it, and the first transfer after the reset is served once
the state has cleared.

6 Registers
===========

6.1 Address map
---------------

The 13-bit byte address space is divided as follows. Addresses must be word
aligned. An unaligned or unmapped address gives ERROR and has no effect.

================  =================  ===================================
Range             Contents           Access
================  =================  ===================================
0x0000 - 0x003F   registers          section 6.2
0x0400 - 0x07FF   dwell table        256 words, read and write
0x1000 - 0x1BFF   coefficients       6 x 128 words of the shadow bank
================  =================  ===================================

6.2 Register list
-----------------

The registers are listed below. Reserved bits read 0 and ignore writes.
Addresses not listed inside 0x0000 - 0x003F give ERROR.

=======  ===============  ======  =====  ====================================================================
Offset   Name             Bits    Reset  Function
=======  ===============  ======  =====  ====================================================================
0x000    CTRL             [0]     0      EN: scheduler enable
\        \                [1]     0      SWAP: write 1 to request a bank swap, 0 has no effect, reads pending
\        \                [11:8]  0      reserved, GUARD in the guard revision (section 8.1)
0x004    STATUS           [0]     0      RUNNING
\        \                [1]     0      BANK: active coefficient bank
\        \                [2]     0      SWAP_PENDING
\        \                [3]     0      TABLE_END: walk passed TABLE_LAST
\        \                [15:8]  0      INDEX: current dwell entry
0x008    TABLE_LAST       [7:0]   0      last entry of the walk
0x00C    IRQ_STATUS       [4:0]   0      write 1 to clear
0x010    IRQ_ENABLE       [4:0]   0      enables of IRQ_STATUS bits
0x014    UNDERFLOW_COUNT  [15:0]  0      blank periods for want of symbols
0x018    DROP_COUNT       [15:0]  0      symbols with slot 8 to 15
0x020    FIFO_LEVEL0..7   [7:0]   0      ``occ[k]`` at 0x020 + 4k, read only
=======  ===============  ======  =====  ====================================================================

IRQ_STATUS bits: [0] UNDERFLOW, [1] DROP, [2] SUPERFRAME, [3] SWAP,
[4] TABLE_END. ``irq`` is the synchronized OR of IRQ_STATUS AND IRQ_ENABLE.
Writes to STATUS and FIFO_LEVEL complete with OKAY and have no effect. Any
write to UNDERFLOW_COUNT or DROP_COUNT clears it, whatever the data.

STATUS.RUNNING is set at a superframe switch with CTRL.EN = 1 and cleared at
the decision edge at which the scheduler stops or the walk ends. STATUS.INDEX
is the entry in use, and keeps its value after the walk ends or the scheduler
stops.
STATUS.TABLE_END is cleared at the next superframe switch or stop.

6.3 Rules where requests meet
-----------------------------

The outcome is fixed wherever a host access and the ``sym_clk`` logic meet on
one register or memory in one cycle, as listed below.

==============================================  ======================================
Case                                            Outcome
==============================================  ======================================
IRQ_STATUS bit set and cleared at one edge      the bit stays set
Counter written and incremented at one edge     the counter is cleared and then counts
                                                the event, so it reads 1
Counters at 65,535                              they hold (saturate)
Write to CTRL.EN at a decision edge             the decision sees the old value
Write of SWAP = 1 at a superframe switch        the swap is pending for the next switch
Write to the dwell table or TABLE_LAST          ERROR and no write while CTRL.EN = 1
Write to the coefficients                       ERROR and no write while a swap is
                                                pending
Read of the coefficients at a bank flip         the bank before the edge S
Read of the dwell table                         allowed at any time
FIFO write and step read of one FIFO word       cannot occur: ``sym_ready`` is held
                                                low by ``pend[k]``
Strobe and dwell end in one period              entry 0 is taken
Reset of either domain in mid-access            see sections 3 and 5.4
==============================================  ======================================

A pending swap ends only at the next superframe switch or a ``sym_clk`` reset.

7 Memories and word formats
===========================

7.1 Dwell entry
---------------

A dwell entry holds the length in vector periods in bits [15:0] (0 means
65,536), the pattern in bits [19:16] and the lit mask in bits [27:20]. Bits
[31:28] are stored and ignored.

7.2 Entry 0 copy
----------------

The scheduler keeps a copy of entry 0, because a superframe switch must
select entry 0 within the decision cycle. While CTRL.EN is 0 the copy is
reloaded from the dwell table in every cycle, so it is current after any
reset and after any host write. A reload that meets a host write to entry 0
in the same cycle may read an undefined word, which the next cycle's reload
replaces, and CTRL.EN cannot be set in between. While CTRL.EN is 1 the table
cannot change.

7.3 Coefficients
----------------

Each of the six coefficient memories holds two banks of 16 patterns of 8
columns, addressed {bank, pattern[3:0], column[2:0]}. The column of 192 bits
is {coef5, ..., coef0}, and beam b takes bits [24b+23:24b]. Host word w of the
coefficient range (byte address 0x1000 + 4w, w = 0 to 767) is word w mod 128
of memory w / 128 in the shadow bank, which is the bank that is not active.

The memories power up with undefined contents and keep them through both
resets. Before it sets CTRL.EN, the host must write every dwell entry from 0
to TABLE_LAST, and all eight columns of each pattern that these entries name
in the bank that will be active. A step over an entry or a coefficient word
that was never written gives undefined ``vec_lit`` and ``vec_data``, and a
host read of such a word returns undefined data.

8 Guard revision
================

This section applies to the guard revision only. Sections 1 to 7 hold for
it as well, except where a rule below extends them. With GUARD = 0 the guard
revision behaves exactly as the base revision, cycle for cycle at every
functional port in functional mode. In shift mode its sym_clk scan chains
are longer by the guard's flops.

8.1 Guard field
---------------

At each dwell switch the scheduler holds for a programmed number of vector
periods, the guard. In a guard period no step starts and the lit flags are
cleared, while every lane stays clocked. The length is set in CTRL, whose
bits in the guard revision are listed below.

=======  ====  ======  =====  ====================================================================
Offset   Name  Bits    Reset  Function
=======  ====  ======  =====  ====================================================================
0x000    CTRL  [0]     0      EN: scheduler enable
\        \     [1]     0      SWAP: write 1 to request a bank swap, 0 has no effect, reads pending
\        \     [11:8]  0      GUARD: guard periods at each dwell switch, 0 to 15
=======  ====  ======  =====  ====================================================================

In the guard revision CTRL[11:8] reads back the GUARD value last written. In
the base revision these bits are reserved and read 0 whatever is written.
Bits [7:2] and [31:12] stay reserved. A write to CTRL sets EN and GUARD
together, so a host that changes GUARD while the walk runs writes EN = 1 with
it. CTRL is not a table target, so GUARD can be written while CTRL.EN is 1.

8.2 Dwell switches
------------------

A dwell switch is a decision edge at which the scheduler selects an entry.
There are two kinds:

* a superframe switch with CTRL.EN = 1 (section 4.3, rule 1), whether the
  scheduler was running, stopped or past TABLE_LAST, and also when it
  restarts the entry already in use;
* the step to entry i+1 at the end of a dwell (section 4.3, rule 3).

The walk end past TABLE_LAST is not a dwell switch, and the blank periods
that follow it are not guard periods. A stop (rule 2, or rule 1 with
CTRL.EN = 0) is not a dwell switch either. The lit masks play no part, so a
switch into or out of an entry whose lit mask is 0 is a dwell switch like any
other, and so is a switch between two entries with the same contents.

8.3 Guard periods
-----------------

Let D0 be a dwell switch edge and G the value of GUARD before D0. A host write
of GUARD that takes effect at D0 is not seen by that switch. When G is 1 or
more, the G periods that begin at edges D0, D0+8, ..., D0+8(G-1) are guard
periods, unless a stop, a superframe switch or a sym_clk reset ends the guard
first (section 8.5). The decision edge De = D0+8G ends the guard. When G is 0
no period is a guard period and the switch is that of the base revision.

At each decision edge that begins a guard period (D0 to D0+8(G-1)):

* no step starts, nothing is consumed and no read-pending flag is set, so
  ``occ[k]`` changes only by FIFO writes;
* no underflow is counted and IRQ_STATUS.UNDERFLOW is not set, even when a
  lit slot is empty.

At each decision edge that ends a guard period (D0+8 to De), the dwell count
does not advance, and the walk neither moves to the next entry nor ends,
unless a superframe switch or a stop acts there by rules 1 and 2 of section
8.4. D0 itself moves the walk, because it is the switch.

A guard period leaves ``vec_lit = 0`` and ``vec_data = 0`` at its D+10, as a
blank period does. ``vec_strobe`` keeps its timing of section 4.5 in every
period. ``sym_ready`` follows the rule of section 4.1, so it falls when a
FIFO fills during a long guard.

An entry of length L lasts exactly L periods, counted from the decision edge
that ends its guard. Guard periods therefore do not count against the new
entry's dwell, and the entry holds the walk for G + L periods. Its first
period is decided at De as a step, an underflow or a blank by the rules of
section 4.3, and its dwell ends at D0+8(G+L). At G = 0 the guard ends at D0
itself, which is the rule of section 4.3.

The events of one switch with a guard of G periods, G at least 1, and an
entry of length L are listed below.

==================  ========================================================
Edge                Event
==================  ========================================================
D0                  the entry's index, lit mask and pattern are selected,
                    STATUS.INDEX changes, a superframe switch flips a
                    pending bank and sets its interrupts, and no step starts
D0+2                ``vec_lit`` and ``vec_data`` of the period decided at
                    D0-8, as in the base revision
D0+8j, j=1..G-1     guard goes on, no step, dwell count held
D0+8j+10, j=0..G-1  ``vec_lit = 0`` and ``vec_data = 0``, G vectors in all
De = D0+8G          guard ends with the dwell count held, and the entry's
                    first period is decided
De+10               the entry's first vector, or a blank vector
D0+8(G+L)           the entry's dwell ends with the next switch or the walk
                    end
==================  ========================================================

8.4 Step decision
-----------------

In the guard revision the decision at each decision edge D takes these
actions, in this order of priority, using the state before the edge. Rules 1
and 2 extend rules 1 and 2 of section 4.3, rule 3 is new, and rules 4 and 5
are rules 3 and 4 of section 4.3.

1. Superframe switch, as rule 1 of section 4.3. A guard in progress ends.
   With CTRL.EN = 1 the edge is a dwell switch, and a new guard of GUARD
   periods starts for entry 0.
2. Otherwise, if CTRL.EN is 0, the scheduler stops, and a guard in progress
   ends.
3. Otherwise, if the scheduler runs and the period that ends at D is a guard
   period, the scheduler stays in its entry and does not count the period.
   The coming period is a guard period when fewer than G guard periods have
   begun since the switch, G being the length the guard began with, and the
   first period of the entry otherwise.
4. Otherwise, if the scheduler runs and its dwell count has reached the last
   period of the entry, the next entry is taken, which is a dwell switch, or
   the walk ends.
5. Otherwise the scheduler stays in its entry and counts one more period.

Rule 3 comes before rule 4, so an entry of length 1 takes its one period
after the guard although its dwell count already stands at its last period.

8.5 Events during a guard
-------------------------

The outcome of each event that can meet a guard is listed below.

=============================================  ======================================
Case                                           Outcome
=============================================  ======================================
Superframe strobe during a guard               acted on at the next decision edge as
                                               in section 4.3, and with CTRL.EN = 1
                                               the guard restarts there for entry 0
CTRL.EN cleared during a guard                 the first decision edge that sees 0
                                               stops the scheduler and ends the guard
Write of GUARD while the scheduler runs        applies from the next dwell switch
Write of GUARD during a guard                  the guard keeps the length it began
                                               with
Write of GUARD at a dwell switch edge          the switch takes the old value
``sym_rst_n`` during a guard                   the guard ends at once, GUARD returns
                                               to 0 and the scheduler stops
                                               (section 3.1)
``hresetn`` during a guard                     no effect on the guard
Guard into an entry with lit mask 0            its guard periods look like its other
                                               periods, but delay its dwell
Host write to the dwell table or TABLE_LAST    ERROR, as while CTRL.EN is 1
=============================================  ======================================

A superframe switch with CTRL.EN = 1 that ends a guard starts the next one at
the same edge, so the guard for entry 0 lasts G periods from that edge,
whatever was left of the old one. When CTRL.EN is set again after a stop, the
walk starts at the next superframe switch with a guard, as any dwell switch.

8.6 Status and interrupts
-------------------------

A guard adds no status bit and no interrupt. Throughout a guard STATUS.RUNNING
is 1, STATUS.INDEX is the new entry from D0 on, and STATUS.TABLE_END is 0.
IRQ_STATUS.SUPERFRAME and IRQ_STATUS.SWAP are set at a superframe switch as in
section 4.3, whether or not a guard follows. IRQ_STATUS.UNDERFLOW is never set
by a guard period, and IRQ_STATUS.TABLE_END cannot be set in a guard.

8.7 Lane clocks
---------------

The lane clocks are not visible at the ports. Their rule is given here because
the gate-enable check reads the lane gate enables inside the design. In every cycle
of a guard period the gates of all eight lanes are enabled, in addition to
the enable of the base revision (specification, section 4.3). A guard that
begins at D0 and ends at the decision edge De (D0+8G, or an earlier stop or
superframe switch) therefore clocks every lane at every edge from D0+1 to De,
both included, whatever the lit masks before, in and after the guard. The
cases at the ends of the guard are listed below.

===================================  =============================================
Edge                                 Lanes clocked
===================================  =============================================
D0+1                                 every lane, and the lanes of the step
                                     decided at D0-8 do their last accumulation
D0+2 to De                           every lane
De+1 to De+9, step decided at De     that step's lanes, as in the base revision
De+1, new guard started at De        every lane, on to the end of the new guard
De+1, blank or stop decided at De    none
===================================  =============================================

A sym_clk reset ends the guard at once, and no lane is clocked by it during
or after the reset. After D0+1 the accumulators of a lane have no defined
value until its next step loads column 0 at that step's D+2, so a check must
not expect them to hold. No coefficient or FIFO memory is read in a guard
period.

The output gate and the FIFO gate keep their base rules. The output register
loads zeros at the D+10 of the first guard period when it held a lit vector,
and its gate stays closed through the rest of the guard. The FIFO gate can
open in the decision cycle of a guard period without effect, and it is open
in the decision cycle that ends the guard whenever a step starts at De.

8.8 Limits
----------

The guard is a programmed hold, so the limits of section 4.6 count unguarded
periods only. Each guard that a symbol waits through adds 8G cycles to its
latency, and a guard restarted by a superframe strobe counts again. A symbol
taken at D0-9 that waits through a guard of 15 periods and its restart
leaves 19 + 16 x 15 = 259 cycles after it was taken. The latency and
idle-power figures of the guard revision are measured with GUARD = 0.
