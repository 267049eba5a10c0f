.. ----------------------------------------------------------------------
.. spec.rst  Specification of the Sifnos-BHP precoder
.. ----------------------------------------------------------------------

=====================================
Sifnos-BHP precoder: specification
=====================================

1 Design
========

1.1 Function
------------

Sifnos-BHP is the precoding stage of a gateway modulator that serves one
eight-beam cluster. Symbols for eight slots, one slot per beam, arrive on a
valid/ready link and wait in per-slot FIFOs. Once per vector period a dwell
scheduler decides whether a vector step starts. A step reads one symbol from
each lit slot and multiplies the vector by the 8x8 complex matrix of the
current illumination pattern. Eight multiply-accumulate lanes, one per beam,
produce the eight output samples, which leave on the east edge with eight lit
flags and a strobe. A host loads the dwell table and the coefficients over
AHB-Lite.

The dwell table holds up to 256 entries of pattern, lit mask and length. The
scheduler walks it from entry 0 to TABLE_LAST and restarts at entry 0 on each
superframe strobe. Coefficients are kept in two banks of 16 patterns. The host
writes the shadow bank, and the banks swap at a superframe strobe once a swap
has been requested. Everything seen at the ports and in the registers is given
in "Sifnos-BHP precoder: block interface", which this document does not
repeat.

1.2 Blank periods
-----------------

A period in which no step starts is blank. It leaves ``vec_lit = 0`` and
``vec_data = 0``. A period is blank when the scheduler is stopped, when the lit
mask is zero, when a lit slot is empty (an underflow, which is counted), and
after the walk has passed TABLE_LAST until the next superframe strobe. The
dwell count advances in blank periods too, so dwell switches stay on the
symbol timeline. A late symbol is not dropped, so the symbols stay on it only
while the source offers each one before the decision edge of its period. The
block interface, section 4.3, gives the rules in order of priority.

1.3 Structure
-------------

The block is one level, ``sifnos_bhp``, laid out flat in sky130hd. Each unit
is one module in one file, and SRAMs, clock gates and synchronizers are placed
behind wrappers. The units are listed below.

==============  =========  ==================================================
Unit            Clock      Function
==============  =========  ==================================================
bhp_input       sym_clk    link register, slot decode, FIFO write, drops
bhp_fifo_ctrl   sym_clk    pointers, occupancy, read-pending flags,
                           ``sym_ready``
bhp_scheduler   sym_clk    period timer, table walk and prefetch, dwell
                           count, superframe and bank swap, step decision,
                           SRAM read addresses, lane clock enables
bhp_lane (x8)   gated      coefficient and symbol registers, complex
                           multiply-accumulate, rounding, saturation
bhp_output      gated      vector register, lit flags, strobe
bhp_regs        sym_clk    registers, host access to SRAM port 0, interrupts
bhp_ahb         hclk       AHB-Lite slave, request side of the crossing
bhp_sram_*                 wrappers of the two SRAM macros
bhp_clock_gate             wrapper of sky130_fd_sc_hd__sdlclkp
bhp_sync                   two-flop synchronizer
bhp_reset_sync             reset synchronizer of sym_clk
==============  =========  ==================================================

1.4 Sizing
----------

The top has one sizing parameter, ``NUM_LANES``. The vector period would be
64 / NUM_LANES cycles, so at 8 lanes a vector leaves every 8 cycles, which is
10 Mbaud per beam at 80 MHz. At 4 lanes the period would be 16 cycles, the
throughput would halve and the worst latency would grow to 35 cycles, so only
8 lanes meets this specification. The RTL is built and verified at 8 lanes
alone. A value of 4 elaborates but keeps the 8-cycle period and leaves beams
4 to 7 at zero, so it is not a working configuration.

The requirements estimated about 37,000 standard cells. The first synthesis at 8 lanes gave
16,954, and every smaller lane count gives fewer, so the planned size is
corrected to the synthesized count (17,202 cells at commit a1c3b00) and
nothing is padded. The run records give the counts.

2 Clocks and resets
===================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Setup is timed at ss, 1.60 V,
100 C (ss_100C_1v60) and hold at ss and at ff (ff_n40C_1v95). The clocks and
their setup and hold uncertainties are listed below.

=========  =======  ======  =======  =======================================
Clock      Period   Setup   Hold     Contents
=========  =======  ======  =======  =======================================
sym_clk    12.5 ns  0.4 ns  0.05 ns  everything but the AHB front end
hclk       20.0 ns  0.6 ns  0.05 ns  AHB front end, synchronizers into hclk
=========  =======  ======  =======  =======================================

2.2 Port budgets
----------------

The budgets in functional mode are listed below. The last column is what is
left inside the block after the external delay and the setup uncertainty.

==============================  =======  =========  ========  =============
Ports                           Clock    Direction  External  Left in block
==============================  =======  =========  ========  =============
sym_valid, sym_data             sym_clk  in         5.0 ns    7.1 ns
sym_ready                       sym_clk  out        5.0 ns    7.1 ns
sf_strobe                       sym_clk  in         6.5 ns    5.6 ns
vec_data, vec_lit, vec_strobe   sym_clk  out        5.6 ns    6.5 ns
AHB-Lite inputs, hresetn        hclk     in         9.0 ns    10.4 ns
hrdata, hreadyout, hresp, irq   hclk     out        9.0 ns    10.4 ns
==============================  =======  =========  ========  =============

The scan ports take 40 % of the period in both modes. In shift mode all
ports have an external delay of 40 % of the 50 ns period (20.0 ns).
``sym_rst_n`` is asynchronous and is bounded by a maximum delay of 12.5 ns.
``sf_strobe`` comes from the timing unit across the die, so its pin is placed
beside ``sym_clk`` at the middle of the south edge and it is registered once
before the decision uses it. Each port is driven by a sky130_fd_sc_hd__buf_2
and loaded with 35 fF.

2.3 Resets
----------

``sym_rst_n`` is asserted asynchronously and released through
``bhp_reset_sync``, a two-flop synchronizer. The sym_clk registers with a
reset take the synchronized reset asynchronously. ``hresetn`` is released
synchronously by the AHB system, so the front end takes it directly and its
release is timed as an AHB input. A synchronizer there would hold the front
end in reset for two cycles in which a master may already start a transfer.

Either reset may be asserted alone. What each does at the ports is given in
the block interface, section 3. The SRAM contents are kept through both. The
register copy of dwell entry 0 is reloaded from the table in every cycle while
CTRL.EN is 0, so it is valid again two cycles after a sym_clk reset without
a reload of the table.

2.4 Clock-domain crossing
-------------------------

Host accesses cross between the clocks by a four-phase request/acknowledge
handshake on levels. A toggle handshake is not used, because a toggle pair
falls out of step when one side alone is reset and a request is then
replayed. The front end raises its request only while the synchronized
acknowledge is 0, and loads the address, direction and write-data hold
registers at the edge at which it raises it. The hold registers have no reset,
so a request that has crossed always carries whole values. The response
registers (read data and error flag) have no reset either, so an acknowledge
that is crossing when the sym_clk side is reset still completes with whole
values. After its own reset the sym_clk side serves nothing until it has seen
the request low, and it reports its reset state to hclk through a
synchronizer. While that state is 1, the front end completes all transfers
with ERROR.

After ``hresetn`` rises, the front end raises no request before the 16th hclk
edge. An acknowledge that answers a request from before the reset has fallen
on the hclk side within about 100 ns of the reset's assertion (three sym_clk
periods and three hclk periods). The wait of 320 ns therefore covers it with a
margin of three, even for a reset of one cycle.

Request, acknowledge, the sym_clk reset state and the interrupt each cross
through ``bhp_sync``. Paths between the clocks are bounded by a maximum delay
of 12.5 ns, one sym_clk period, so the hold registers have settled by the time
the sym_clk side sees the synchronized request.

3 Modes
=======

The block has two timing modes, listed below. The constraints describe each
mode in a file of its own.

=======  ========  ========  =======  =========  ==========================
Mode     sym_clk   hclk      scan_en  scan_mode  Use
=======  ========  ========  =======  =========  ==========================
func     12.5 ns   20.0 ns   0        0          operation
shift    50.0 ns   50.0 ns   1        1          scan shift at 20 MHz
=======  ========  ========  =======  =========  ==========================

In shift mode ``scan_mode`` bypasses the reset synchronizer, so ``sym_rst_n``
controls the sym_clk resets directly, and ``scan_en`` opens the clock gates
through their test enable. Uncertainties are those of functional mode.

4 Step pipeline
===============

4.1 Step decision
-----------------

A period counter runs from 0 to 7. The cycle in which it is 7 is the decision
cycle, and D is the edge that ends it. The decision is formed in that cycle
from registered state. It selects the current entry, the prefetched next entry
or the copy of entry 0, and starts a step when the scheduler runs, the lit
mask is not zero and every lit slot is non-empty. In the same cycle its result
updates the read pointers, occupancies, read-pending flags, dwell counter and
table index, and drives the read address and chip select of the two FIFO and
six coefficient SRAMs. The decision stays in one cycle, because the latency
chain of section 7 has no cycle to spare. Terms that can be registered ahead
of it, such as a flag that the dwell ends next period, are allowed where the
port behaviour is unchanged.

A superframe switch takes entry 0 from the register copy, because the SRAM
cannot deliver entry 0 within the decision cycle. The active bank flips at the
decision edge of a superframe switch with a swap pending, not inside a
period. While the scheduler runs, the next entry is read from u_dwell at D+1
after a switch and is held in registers from D+2. In the last entry of the
walk this reads entry TABLE_LAST + 1 (entry 0 after entry 255), which the
host need not have written. Its content can only open the FIFO clock gate in
a decision cycle and reaches no port, because the walk never takes it.

4.2 Cycle table
---------------

The table below follows one step at 8 lanes. Edge D+k is k edges after D, and
the phase is that of the cycle which the edge ends.

=============  =====  ======================================================
Edge           Phase  Action
=============  =====  ======================================================
D              7      decision, occupancy and counters updated, read-pending
                      flags set, ``prev_mask`` takes the old ``step_mask``,
                      reads of FIFO slot 0 and coefficient column 0 issued
D+k, k=1..7    k-1    reads of FIFO slot k and coefficient column k issued
D+k+1, k=0..7  k      lane input registers take coefficient k and symbol k
                      (0 for an unlit slot), ``pend[k]`` cleared
D+2            1      accumulators load the product of column 0, with no
                      clear
D+k+2, k=1..6  k+1    accumulators add the product of column k
D+8            7      next decision, ``prev_mask`` takes this step's mask
D+9            0      last accumulation (column 7)
D+10           1      output register takes the rounded, saturated vector,
                      ``vec_strobe`` is high in the following cycle
=============  =====  ======================================================

Read data of an access issued at edge E is valid after the falling edge of the
cycle that E starts, and is taken at E+1.

4.3 Lane and output clock gates
-------------------------------

A step runs two edges into the period after next, so the lane gates cannot
follow the current decision alone. Lane b is clocked at edges D+1 to D+9 of
each step whose mask M holds b. Its enable is formed only from registers:

``lane_enable[b] = step_mask[b] | (phase == 0 & prev_mask[b])``

where ``phase`` is the counter in the cycle before the edge. Edges D+1 to D+8
follow cycles in which ``step_mask`` still holds M. Edge D+9 follows the
phase-0 cycle of the period after, in which ``step_mask`` already holds the
next step and ``prev_mask`` holds M. No lane register acts at D, so no path
runs from the decision straight to the lane gates.

The output register's gate opens for the edge that ends phase 1 when
``prev_mask`` is not zero or the register does not hold a blank vector. The
first blank period therefore loads zeros, and later blank periods leave the
gate closed. ``vec_strobe`` is an ungated flop.

4.4 FIFO read pending
---------------------

The decision's occupancy moves at D, but slot k is read only at D+k, when
its read pointer advances. The free space that drives ``sym_ready`` therefore counts a
started step's word as occupied until its read is issued, through
``pend[k]``, set at D and cleared at D+k+1. Without it a full slot would take
a new symbol into the word about to be read. The rule is in the block
interface, section 4.1.

5 Memories
==========

5.1 Instances
-------------

The nine macros are the kit's 1RW+1R SRAMs. The two FIFO macros are
sky130_sram_2kbyte_1rw1r_32x512_8 and the others
sky130_sram_1kbyte_1rw1r_32x256_8. All their ports run on the ungated
``sym_clk``. Their use is listed below.

==============  ======  =====================  ===============  ==================================
Instance        Words   Port 0                 Port 1           Address
==============  ======  =====================  ===============  ==================================
u_fifo0         512     writes of slots 0-3    step reads       {slot[1:0], pointer[6:0]}
u_fifo1         512     writes of slots 4-7    step reads       {slot[1:0], pointer[6:0]}
u_dwell         256     host                   prefetch, copy   entry index
u_coef0..5      256     host                   step reads       {bank, pattern[3:0], column[2:0]}
==============  ======  =====================  ===============  ==================================

The six coefficient macros are read in lockstep. Each FIFO macro holds four slots of 128 words. A FIFO word is ``{8'h00,
symbol[23:0]}``, written with all four byte masks set. The dwell entry and the
coefficient column are laid out as the block interface, sections 7.1 and 7.3,
gives them. Because lane b takes bits [24b+23:24b] of the 192-bit column,
u_coef0 to u_coef2 feed lanes 0 to 3 and u_coef3 to u_coef5 feed lanes 4 to 7.
Host port-0 accesses to a coefficient macro use the address ``{~bank,
word[6:0]}``, which is the shadow bank.

5.2 Pins and drive
------------------

In R0 a macro has its port-1 data and ``clk1`` on the north edge, ``csb1`` at
the top of the east edge, and its port-1 address bits near the south-east
corner, with bit 0 (bits 0 and 1 on the 512-word macro) on the north edge.
Port 0 has its data and mask on the south edge, and its address, chip select,
write enable and clock on the west edge or near the south-west corner. The Liberty of the macros sets a slew limit of 0.04 ns on
the address and mask pins that no cell meets at ss. These 184 pins
(7 x 20 + 2 x 22) are listed as macro pins with that reason, held to the
constraints' transition limit, and driven by a strong buffer placed beside
each pin.

5.3 Timing model
----------------

The macros have a typical-only Liberty model (TT, 1.8 V, 25 C). Each figure
in this document that rests on it is marked as an estimate, and sign-off
derates these instances by 10 %. Read data leaves the macro 0.34 to 0.53 ns
after the falling edge of its clock. The address setup is 0.103 ns.

6 Registers
===========

The address map, the register list and the outcome where host and scheduler
meet on one register or memory are given in the block interface, section 6.
The registers live in ``bhp_regs`` on sym_clk, and ``irq`` is synchronized
into hclk. CTRL bits [11:8] are reserved for the switching guard of section
16. The host interface carries only table loads
and status reads, so the several cycles of each clock that the handshake
takes per access are of no concern.

7 Throughput and latency
========================

7.1 Throughput
--------------

With all eight slots lit and a symbol offered in every cycle, a step starts in
each period, so a vector leaves every 8 cycles. The bench reports this as
``vector_cycles`` and the limit is 8.0.

7.2 Latency chain
-----------------

Latency runs from the edge T at which the last symbol of a vector is taken to
the edge at which ``vec_strobe`` rises with that vector. The chain is listed
below.

========  ===========================================================
Edge      Event
========  ===========================================================
T         symbol taken into the link register
T+1       symbol written to its FIFO and counted in ``occ[k]``
D         first decision edge at or after T+2 that starts the step
D+10      vector in the output register, ``vec_strobe`` rises
========  ===========================================================

The decision at D uses occupancies from before D, so the earliest decision
edge that sees the symbol is T+2. When T+2 is a decision edge, the latency is
2 + 10 = 12 cycles. When T+1 is a decision edge, the symbol misses it and the
next decision edge is T+9, so the latency is 9 + 10 = 19 cycles. Symbols taken
at the other six phases fall between, so the latency is 12 to 19 cycles. The
limit is 19 cycles, which leaves no cycle to spare. It holds for a vector
whose symbols find their FIFOs empty (block interface, section 4.6). A timing
fix on this chain must not add a register stage, and the multiply-accumulate
stays in one cycle. The bench reports the worst case as ``latency_cycles``.

7.3 Budgets on the chain
------------------------

The two tightest parts of the chain are budgeted below. Both rest on the SRAM
model, so both are estimates.

==============================  ===========================================  ========
Path                            Arithmetic                                   Budget
==============================  ===========================================  ========
decision to SRAM address        12.5 - 0.4 uncertainty - 1.1 x 0.103 setup   11.99 ns
SRAM read data to lane input    6.25 half period - 1.1 x 0.529 access        5.27 ns
                                - 0.4 uncertainty
==============================  ===========================================  ========

The decision budget is shared between the logic and the wire across the macro
field, which is the main risk of the design. Both budgets are further reduced
by clock skew and by the setup of the capturing register.

8 Multiply-accumulate
=====================

Coefficients are signed Q1.11 and symbols are signed 12-bit integers. Each
lane forms one complex product per cycle:

``pr = cr * sr - ci * si``, ``pi = cr * si + ci * sr``

A 12 x 12 signed product lies within +/-2^22, because the largest magnitude
is (-2048) x (-2048). The imaginary part ``cr * si + ci * sr`` reaches +2^23
when all four values are -2048, so eight columns can sum to exactly +2^26.
That value needs 28 bits in two's complement, so each accumulator part is 28
bits wide and cannot overflow.

The output of each part adds 1024 and shifts right arithmetically by 11, which
rounds half up (1.5 gives 2 and -1.5 gives -1), and then saturates to -2048 to
2047. The result can reach +/-2^15 before saturation. The rule is stated in the
block interface, section 4.4.

9 Floorplan
===========

9.1 Outline
-----------

The outline follows from 46 % utilization, counted as standard cells, taps
and macros over the core, and an aspect ratio of 1.3:1. The floorplan script
sums the synthesized cell area (flops at the size of their scan twins), the
taps and the macros, and divides by 0.46. The sum for the base revision's
layout of run r12 is given below.

==================================================  ==============
Item                                                Area (um2)
==================================================  ==============
7 x 256x32 SRAM, 479.78 x 397.5 um                  1,334,988
2 x 512x32 SRAM, 683.1 x 416.54 um                    569,077
Standard cells with scan flops                       171,127
Taps, 34,105 sky130_fd_sc_hd__tapvpwrvgnd_1            42,672
Total                                               2,117,864
Core, 2,447.66 x 1,882.24 um (45.97 %)              4,607,091
==================================================  ==============

The core is 5,321 sites of 0.46 um by 692 rows of 2.72 um, an aspect ratio of
1.300. The die adds 10.12 um on the east and west and 10.88 um on the south
and north for the pins, so it is 2,467.90 x 1,904.00 um. The planned 37,000
cells would have given a core of about 5.2 mm2. The first synthesis gave
less than half of that, and the core was recomputed from it.

9.2 Bands
---------

Data flows west to east with the host on the south, so the core is laid out in
horizontal bands, listed below from south to north with their heights in the
layout. The lane band takes the height that the others leave.

================  ======  ==========================================
Band              Height  Contents
================  ======  ==========================================
Host band         201.3   AHB front end, bhp_regs, host paths to the
                          south row's port 0
South macro row   416.5   u_fifo1, u_coef0, u_coef1, u_coef2
Lane band         781.9   bhp_input at the west edge, the lanes
                          along both macro rows, u_dwell and
                          bhp_scheduler west of the centre, the clock
                          root and its gates at the centre
North macro row   418.6   u_fifo0, u_coef3, u_coef4, u_coef5
North channel     63.9    host paths to the north row's port 0
================  ======  ==========================================

9.3 Macro placement
-------------------

The macro rows face the lane band with their port-1 edges. The south row is in
R0 and the north row in MX, so port 1 faces south there. The south row's top
edges lie 0.8 um above a multiple of 6.9 um, where the router reaches all the
macros' met4 pins. The north row's bottom edges mirror the south row's top
edges about the met3 track grid, so the pins on both rows meet the tracks
alike. Off that position the router left met3 spacing violations at the
macro edges. The positions are given below in die coordinates.

===========  ======  =====================  =====================
Instance     Orient  x (um)                 y (um)
===========  ======  =====================  =====================
u_fifo1      R0      50.12 to 733.22        212.16 to 628.70
u_coef0      R0      793.22 to 1,273.00     231.20 to 628.70
u_coef1      R0      1,373.00 to 1,852.78   231.20 to 628.70
u_coef2      R0      1,912.78 to 2,392.56   231.20 to 628.70
u_fifo0      MX      50.12 to 733.22        1,412.66 to 1,829.20
u_coef3      MX      793.22 to 1,273.00     1,410.62 to 1,808.12
u_coef4      MX      1,373.00 to 1,852.78   1,410.62 to 1,808.12
u_coef5      MX      1,912.78 to 2,392.56   1,410.62 to 1,808.12
u_dwell      R0      694.14 to 1,173.92     817.70 to 1,215.20
===========  ======  =====================  =====================

A row needs 40 + 683.1 + 60 + 479.78 + 100 + 479.78 + 60 + 479.78 =
2,382.44 um, which leaves an east region of 65.2 um. The channels and gaps
serve the macro pins as listed below.

====================  ========  ===============================================
Space                 Width     Use
====================  ========  ===============================================
West channel          40 um     port-0 address and controls of u_fifo0 and
                                u_fifo1
Gaps in a row         60 um     port-1 address drivers of the macro to the
                                west, port-0 pins of the macro to the east
Gap east of u_coef0   100 um    the sym_clk trunk and the host band's traffic
and u_coef3                     to the lane band and the north row
East region           65.2 um   east pins and their buffers
====================  ========  ===============================================

The gap east of u_coef0 and u_coef3 is 100 um instead of 60 um,
because 168 nets cross it between the host band and the lane band, against
about 125 tracks at 60 um (run record r03). Each macro has a placement
keep-out of 5 um beside it and 12 um above and below, and soft placement
blockages cover the channels and gaps, because the placer otherwise fills
them and global routing overflows at their mouths. A strong driver
(sky130_fd_sc_hd__buf_12) is placed within 40 um of each SRAM address pin.
Neither synthesis nor the layout uses a cell of the kit's list of cells that
break its rules beside some neighbours (buf_16 among them). Both read the list
from the kit when they run.
The scripts place macros and pins by query from these rules. The floorplan
check in CI holds the placed design to them.

9.4 Pins
--------

The pins are placed on three edges as listed below. Pins on the east and west
edges are on met3, and pins on the south edge on met2.

=====  ===================================  ====  ===============================
Edge   Ports                                Pins  Placement
=====  ===================================  ====  ===============================
West   sym_valid, sym_ready, sym_data       30    beside bhp_input
East   vec_data, vec_lit, vec_strobe        201   over the lane band
South  sf_strobe, AHB-Lite, irq, clocks,    111   sym_clk in the gap east of
       resets, scan                               u_coef0, AHB-Lite under the
                                                  host band's front end
=====  ===================================  ====  ===============================

No pin is placed on the north edge. The pins were placed so for release 1.3.
Each later layout copies them by name from ``pins/sifnos_bhp.def``, which
holds that placement, because the pin placer orders pins by the netlist and
a new synthesis would move them. The grade and the compact derivative copy
theirs in the same way from their own pin files.

9.5 Layout pictures
-------------------

Two pictures of the final layout are kept with the run records. The unit
picture shows the placed standard cells coloured by unit, with each SRAM
outlined and named and the data flow marked at the pins (sym_data on the
west edge, vec_data on the east edge, AHB-Lite on the south edge). Lanes 0
to 3 are bright green, lanes 4 to 7 dark green, bhp_input orange,
bhp_scheduler magenta, the FIFO control cyan, the output registers yellow,
bhp_regs with the AHB front end pink and the clock tree buffers red. The ten
root clock gates sit inside the white ring at the clock root. Only the
registers keep their hierarchical names in the flat netlist, so each logic
cell is drawn in the unit of the cells that it drives, or else of those that
drive it. Repair buffers, decaps, fill and taps are not drawn.

The density picture shows the placement density in 30 um bins, the share of
each bin covered by logic cells and SRAMs once decaps, fill and taps are left
out, so the SRAMs read 100 %. The lane clusters read about 40 to 45 %, and
the busiest bins, in the host band and at the edges of the lane clusters,
reach about 55 %. The DEF holds no global-route data, so routing congestion
is not pictured. The global route's overflow is given in the run records.

10 Clocking
===========

``sym_clk`` enters on the south edge at x = 1,323.19 um, in the gap east of
u_coef0, 89 um east of the die's middle, because that gap is the only way
north between the south row's macros near the middle. A clkbuf_16 is held at
the root in the same gap at the middle of the lane band (1,323.0, 1,019.7 um),
so the trunk runs straight up the gap, and the tree is built below it with
its skew bounded to 0.15 ns. The root buffer drives the root gates alone. A
second held clkbuf_16, 20 um east of it, drives every ungated sink (the
scheduler, the registers, the link register and all SRAM clock pins).

The clock gates are sky130_fd_sc_hd__sdlclkp_4 cells behind
``bhp_clock_gate``, placed at the root after the first, untimed placement pass
and then held, so that the timed pass places their enable logic beside them.
They are listed below.

================  ==============  ==============================================
Gate              Flops behind    Enable
================  ==============  ==============================================
u_lane_gate0..7   104 each        ``step_mask[b]``, or ``prev_mask[b]`` in
                                  phase 0
u_output_gate     200             a step's mask in the output period, or an
                                  output register that is not blank
u_fifo_gate       184             a pending write, a step window, or a
                                  decision cycle that may start a step
================  ==============  ==============================================

The enables come from registers, so the enable paths keep over 5 ns of slack
although the gates see an early clock. About 248 flops of the scheduler, the
registers and the link register stay on the ungated tree, and so do all SRAM
clock pins. ``hclk`` enters on the south edge under the AHB front end, and its
tree of ten buffers stays in the host band.

The insertion delay of ``sym_clk`` is set by the root gates. Their flops lie
up to 1,300 um from them across the lane band and the east region, so every
gated path adds the gate's own 0.48 ns and a subtree of 1.0 to 1.5 ns at ss.
Ahead of the root, the port's assumed driver and the met4 trunk of about
1,020 um up the clock gap take 0.8 to 1.0 ns. With one root buffer for every
sink, the tree builder reached the gates through its own top levels, round a
branch point 300 um north-west of the root, so the first gate saw the clock
1.1 ns after the root, and every other branch, the SRAM clock pins included,
was padded to that latest branch (12 to 15 levels, 4.34 ns mean at ss with
the kit's excluded cells barred). The split root removes that detour. The
mean insertion delay is now 3.25 ns at ss and 1.20 ns at ff, with 0.28 ns
between the earliest and the latest flop at ss (clock tree report of run
r12). A shorter tree would need the lane gates placed nearer their flops,
which would move them out of the root and was not tried.

Port budgets are taken at the mean arrival of each tree, so the chip must
treat the ``sym_clk`` pin as a clock sink with this insertion delay and bring
its edge to the pin that much earlier than to its own flops that talk to the
block. The integration notes give the figures by corner.

11 Power grid
=============

The block's grid is listed below. Met5 belongs to the chip grid and is not
drawn by the block.

=======  ==========  =========================================================
Layer    Direction   Use
=======  ==========  =========================================================
met1     horizontal  rails on each row
met4     vertical    pairs of 1.6 um straps at a pitch of 44.16 um, which
                     puts a pair into every channel beside the SRAMs; they
                     stop at the macros and are the block's supply pins
met3     horizontal  a 2 um bus beside the north (VDD) and south (VSS) edge
                     of each SRAM, joined to the straps
met4     vertical    stubs from each bus onto the ends of the SRAM's own
                     vccd1 and vssd1 bars
met5     horizontal  chip grid, assumed at a pitch of 150 um
=======  ==========  =========================================================

The SRAMs' LEF closes the ends of their supply bars with met4 obstruction, so
the layout is made with a run-time copy of each LEF in which only the
obstruction over the bar ends is opened. The kit's GDS has no other met4
there, and the DRC deck reads the merged GDS. The same copies add an antenna
gate area of 0.06 um2 to each SRAM input, so that antenna repair protects
them.

The supply sources for sign-off are the crossings of the assumed met5 straps
(150 um apart, the first 75 um above the die's south edge) with the block's
met4 straps, 385 points on VDD and 395 on VSS. A script writes them from the
final DEF, and sign-off compares the committed list with a fresh one. If the
chip grid differs, the list is made again with its real crossings.

The specification limits the static drop to 3 % per rail, counted from the
chip's supply (its core ring) to the cells, so the chip grid's drop down to
the met5 crossings and the block's own drop add. The block's share is what
the chip grid leaves. The chip grid is assumed as listed below, loaded
everywhere at the block's own full-load current density.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
met5 straps of each rail               10 um wide, 150 um apart (the crossings)
met5 sheet resistance                  0.0285 ohm per square
Core width along the straps            6.0 mm, fed by the core ring at both ends
Block at full load                     33.5 mW standard cells (r12) and
                                       9 x 6 mW SRAMs, 48.6 mA at 1.80 V
Current density                        48.6 mA over 4.699 mm2, 10.4 mA/mm2
Current drawn from one strap           1.55 uA per um of its length
Strap resistance                       2.85 mohm per um
Drop at the middle of the core         i r L^2 / 8 = 19.9 mV, 1.11 %
=====================================  ==========================================

The block therefore has 3 - 1.11 = 1.89 % of the drop, from the met5
crossings to the cells, and the sign-off configuration holds it to 1.8 %
(32.4 mV). The SRAMs' 6 mW each (3.33 mA) is an estimate, and the
standard-cell current in the sign-off drop comes from the workload run on the
final netlist. A block placed off the middle of the core, or a wider core,
changes the chip's part, and the share is then derived again from the real
grid.

12 Idle power
=============

Hot-standby modulators spend most of their time idle, so idle standard-cell
power must be at most 15 % of full-load standard-cell power. SRAM power is
left out of both. The two conditions are listed below.

=========  =================================================================
Condition  Definition
=========  =================================================================
Full load  all eight slots lit, a symbol offered in every cycle, a vector in
           every period
Idle       scheduler running on an entry with lit mask 0, no input
           (``sym_valid`` = 0), no host access, both clocks running
=========  =================================================================

In idle no step starts, so the lane gates stay closed, the coefficient SRAMs
are not selected and the output gate closes after the first blank period. A
period with lit mask 0 is blank without an underflow and opens no gate. The
workload run contains a full-load window and an idle window, and prints their
start and end times. The project's idle-power script computes both powers on
the final netlist with extracted parasitics and the activity of those windows.

13 Test
=======

All flops are mux-D scan flops. They are stitched into chains by clock
domain after the first global placement, by location, with at most 300 flops
a chain. The chains and their ports are listed below.

=========  ========  =====================  ===================================
Chain      Clock     Ports                  Flops (estimate)
=========  ========  =====================  ===================================
0 to 6     sym_clk   scan_in/scan_out[6:0]  about 1,460 in all, about 210 each
7          hclk      scan_in/scan_out[7]    about 110
=========  ========  =====================  ===================================

The sym_clk estimate counts the lanes (8 x 104 = 832), the output register
(201), the FIFO control (185), the scheduler (about 120), the registers (about
100) and the link register (29). Seven chains hold 2,100, so the limit is
met with margin. The first synthesis replaces these figures.

From release 1.4 the spare flops of the base revision join the chain of the
stripe in which they lie, and section 18.4 gives the chain lengths.

The clock gates' test enable is ``scan_en``, so gated flops shift. No chain
ends on the first stage of a synchronizer, because that flop may go
metastable in operation and must not drive a port. The SRAMs are not in the
chains. A scan shift simulation flushes each chain in shift mode.

14 Verification
===============

14.1 Model and testbench
------------------------

This specification and a cycle-accurate reference model of the ports come
before the RTL. The self-checking testbench is written from the
specification, independently of the RTL. It drives the block and the model
with the same stimulus and compares all outputs in each cycle. The same
runs are repeated on the synthesized and the final netlist.

14.2 Runs
---------

The testbench runs are listed below. The random run is repeated with three
seeds.

============  ================================================================
Run           Content
============  ================================================================
workload      sustained traffic with all slots lit, prints ``vector_cycles``,
              then an idle window with lit mask 0 for the power activity
latency       each vector's last symbol into empty FIFOs at every phase of the
              period, prints ``latency_cycles`` (the worst case)
sym_reset     ``sym_rst_n`` alone in mid-traffic and mid-access, after odd and
              even access counts, an access in the first cycle after, and a
              restart without reloading the table
ahb_reset     ``hresetn`` alone in mid-access, after odd and even access
              counts, a reset of one cycle, an access in the first cycle after
superframe    strobes at every phase and mid-dwell, the first strobe after
              enable, swaps, tables shorter and longer than the superframe
blank         a step followed by each kind of blank period
backpressure  a one-slot burst into a full FIFO while steps run (slots 3 and
              7), overflow, drops
arithmetic    rounding ties, saturation at both ends, extreme coefficients
host          address map, ERROR responses, refused writes, collision cases
              of the block interface, section 6.3, interrupts
random        random traffic, tables, strobes and host accesses
============  ================================================================

hclk has a nominal period of 20 ns in the directed runs, and of 19.84 to
20.16 ns in the random runs. It is asynchronous to sym_clk in fact: about one
low phase in 16, drawn by a generator of its own, is stretched by a random
time of up to one vector period. The phase of hclk against sym_clk then moves
through whole sym_clk periods during the attempts of every case, at any
sym_clk period, integer ratios included. A case in which a host access must
land on one sym_clk edge is tried until it is met, up to 96 attempts, and a
case that is not met is a testbench error. These cases are an EN write on a
decision edge, an IRQ_STATUS clear and an UNDERFLOW_COUNT clear on an
underflow, a SWAP write on a superframe switch and a coefficient read at a
bank flip. Each run prints how often it met each of them, and how often each
reset was asserted in each state of the AHB front end, with and without an
acknowledge, as figures named ``met_*``.

The random run writes dwell entries that name the loaded patterns 0 to 3
only, because a walk over a pattern that was never loaded reads undefined
coefficients (block interface, section 7.3). The arithmetic run ends with
vectors whose partial sums alternate between even and odd values next to a
rounding boundary, so that a fault in the lowest bit of an accumulator
changes the rounded result.

14.3 Scripts and flow checks
----------------------------

The project's scripts cover what sign-off does not measure: a scan shift
simulation through each chain, a short four-state simulation in which no
control output is unknown after reset, a four-state repeat of the testbench
runs that checks the root clock gate enables inside the design, the
idle-power script and the floorplan check, which also counts the spare
cells by island and master. For the guard revision, the held-wiring check
and the GDS layer XOR of section 18.5 stand beside them, and ``make
signoff`` checks each revision's routed DEF and the base's pins by digest.
CI runs the flow through global placement and, for the base revision, the
spare stage. The flow fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. CI then proves
the placed netlist equal to the RTL and runs the early sign-off on the
placed layout.

14.4 Known limits of the testbench
----------------------------------

The testbench sees only the ports, as sign-off requires, and sign-off's
mutant runs build it on a flattened copy of the RTL. A root clock gate that
opens more often than sections 4.3 and 10 allow therefore changes nothing
that the testbench or the mutant runs can see, although it raises idle power.
The gate-enable check of section 14.3 repeats all twelve runs under a top
that holds the testbench as a child, and compares the enables of u_fifo_gate,
u_output_gate and u_lane_gate0..7, the step read selects and STATUS.RUNNING
with the model in every sym_clk cycle. The FIFO gate must be closed in every
cycle without a pending symbol write or an open step window, and in a
decision cycle while every slot is empty. The lane and output enables must
equal the expressions of section 4.3, and the step read selects must be low
outside a step window. With the FIFO gate's enable tied to 1 every run of the
check fails.

The weaknesses below are known, and each is listed with its reason.

=========================================  ===================================
Weakness                                   Reason
=========================================  ===================================
A ``running`` flag without reset survives  The flag is cleared at the first
the mutant runs                            decision edge after a reset. A read
                                           served before that edge is one that
                                           the reset interrupted, which ends
                                           with ERROR or with the response
                                           served before the reset, and a new
                                           access is served only after it at
                                           an ``hclk`` of 20 ns or longer. The
                                           gate-enable check catches it,
                                           because it compares STATUS.RUNNING
                                           during the reset.
The grade's ``stepping`` stuck at 1        It only issues coefficient reads
survives the mutant runs                   that no lane takes and a column 0
                                           flag for gated lanes. The
                                           gate-enable check catches it,
                                           because the step read selects are
                                           then high outside a step window.
The FIFO gate's enable stuck at 1          The gate then only stays open,
survives the mutant runs                   which changes no port or register,
                                           and the testbench may not read
                                           inside the design. The gate-enable
                                           check catches it in every run.
The FIFO gate may open in any decision     A step needs one filled slot, so
cycle while a slot holds a symbol          the model allows no tighter rule.
                                           Four-state runs also accept an
                                           unknown enable there, because the
                                           ready terms are formed from entry
                                           registers that hold X until loaded.
Four-state runs of a netlist can show      The enable above is X in decision
``sym_ready`` as X when the first symbol   cycles until the first switch loads
arrives just after a decision cycle        the entry registers, and the kit's
                                           flop model sets Q to X when D
                                           changes under an unknown clock.
                                           Every value of the entry registers
                                           gives a closed gate there, so no
                                           port of the silicon can differ.
                                           The power windows therefore run in
                                           two states.
UNDERFLOW_COUNT saturation is not reached  It needs about 524,000 cycles,
                                           beyond the runs' time budget.
                                           DROP_COUNT saturation is checked.
The end of a 65,536-period entry           Such entries are only run until a
                                           strobe ends them.
``scan_out``                               Checked by the scan shift
                                           simulation, not by the testbench.
=========================================  ===================================

14.5 RTL freeze
---------------

The RTL is frozen at commit a1c3b00, the last RTL change, after the first
whole sign-off run on its layout passed every check but the figure record.
A later change to rtl/ needs a reason from a report, a review finding or a
failing test, and is named with it in its commit.

15 Timing of the single level
=============================

The block is one level with no hardened partition. Its sign-off timing runs on
the flat layout with extracted parasitics, so that run is its flat timing and
no separate flat-timing run is made. A hardened lane partition was rejected,
because the coefficient bus and the root-gated lane clocks would then cross an
abstract boundary on the two most critical paths.

16 Switching guard revision
===========================

16.1 Function
-------------

After netlist freeze one functional ECO adds a switching guard. At each dwell
switch the scheduler holds for GUARD vector periods (0 to 15, CTRL bits
[11:8]). In these guard periods no step starts and the lit flags are cleared,
while every lane stays clocked. Guard periods are placed ahead of the new
entry's dwell and do not count against it, so every entry keeps its full
length of steps. Superframe strobes keep their timing, so a walk with guards
reaches fewer entries in one superframe. At GUARD = 0 the guard revision is
the base revision cycle for cycle at every functional port in functional
mode. The block interface, section 8, gives every rule seen at the ports and
in the registers.

A dwell switch is a superframe switch with CTRL.EN = 1 or the step to the
next entry. The walk end past TABLE_LAST and a stop start no guard, and the
lit masks of the entries play no part. A superframe switch or a stop that
meets a guard ends it, and a superframe switch then starts a new guard for
entry 0. A sym_clk reset ends a guard at once.

16.2 Register field
-------------------

GUARD is four flops with reset in ``bhp_regs``, placed beside CTRL.EN and
written by the same CTRL write. CTRL reads it back in bits [11:8]. In the
base revision these bits are reserved and read 0 whatever is written. The
field leaves ``bhp_regs`` as ``guard`` and is sampled by the scheduler only
at a dwell switch, so a write never changes a guard in progress.

16.3 Scheduler
--------------

The guard is kept in ``bhp_scheduler`` by the signals listed below. All of
them are on the ungated sym_clk tree.

================  ========  ================================================
Signal            Kind      Function
================  ========  ================================================
``guard``         input     GUARD from ``bhp_regs``
``guard_count``   4 flops   guard periods left, the current one included
``guard_active``  flop      the current period is a guard period
``guard_set``     decode    ``guard != 0``
``guard_more``    decode    ``guard_count`` is 2 or more
``hold``          decision  a running guard period ends at D
``guard_next``    decision  the coming period is a guard period
================  ========  ================================================

``guard_count`` and ``guard_active`` are reset to 0 asynchronously by the
sym_clk reset, like the walk state. At each decision edge ``guard_active``
takes ``guard_next``, and ``guard_count`` takes ``guard`` at a switch,
``guard_count - 1`` in a hold and 0 otherwise. ``guard_active`` is therefore
a registered copy of ``guard_count != 0``, so the advance term gains one
input from a flop instead of a compare.

The decision terms of the guard revision are listed below. ``sf_pending`` is
a strobe pending since the previous decision edge, ``running`` is
STATUS.RUNNING, ``dwell_last`` says that the current period is the entry's
last and ``at_last`` that the index is TABLE_LAST. ``selected_lit`` and
``selected_ready`` belong to the entry that the decision selects: entry 0 on
``take_entry0``, the next entry on ``take_next`` and the current entry
otherwise. Terms marked base are unchanged.

=====================  ======================================================
Term                   Definition
=====================  ======================================================
``take_entry0``        ``decision & sf_pending & enable`` (base)
``hold``               ``decision & !sf_pending & enable & running &
                       guard_active``
``advance``            ``decision & !sf_pending & enable & running &
                       dwell_last & !guard_active``
``take_next``          ``advance & !at_last`` (base)
``walk_end``           ``advance & at_last`` (base)
``count_period``       ``decision & !sf_pending & enable & running &
                       !dwell_last & !guard_active``
``runs``               ``take_entry0 | take_next | count_period | hold``
``guard_next``         ``((take_entry0 | take_next) & guard_set) |
                       (hold & guard_more)``
``step``               ``runs & selected_ready & !guard_next``
``underflow_event``    ``runs & selected_lit != 0 & !selected_ready &
                       !guard_next``
``lane_enable[b]``     ``step_mask[b] | (phase == 0 & prev_mask[b]) |
                       guard_active``
=====================  ======================================================

``hold`` and ``take_entry0`` take the same ``sf_pending``, so a pending
strobe ends a guard and starts the next one at the same edge. ``guard_more``
is decoded from flops and is used only with ``hold``, which does not depend
on the table walk. In a hold the selection keeps the current entry, which is
the last branch of the existing selection, and the dwell count and index do
not move.

Every term that the decision takes registered ahead either holds through a
guard or is gated by ``guard_active`` as ``advance`` is. The ready terms are
formed in every cycle from lit masks that a hold does not change,
``dwell_last`` and ``at_last`` hold because the dwell count and the index do
not move, the next entry is read once after a switch and the copy of entry 0
is refreshed only while CTRL.EN is 0. ``step_possible``, the FIFO gate's
term, is the OR of the three ready terms in the decision cycle, so it covers
every step. The step that starts at the edge ending a guard keeps the current
entry and takes ``ready_current``, even when ``dwell_last`` is already 1.

The rest of the step pipeline keeps its base structure. The decision stays at
phase 7 in one cycle. ``step_mask`` and ``prev_mask`` (``previous_mask`` in
the RTL) take ``consume`` and ``step_mask`` at D as before. ``step_mask`` is
therefore 0 through a guard and ``prev_mask`` from its second period on, and
the output gate closes after the first guard period as after a blank
period. ``switched`` is still set at each switch, so the next entry is read
from u_dwell at D0+1 as before, and the guard adds no SRAM access.

16.4 Lane clocks
----------------

In a guard every lane is clocked at every edge, the decision edges included.
The term is one flop output, shared by the eight lane enables, so the masks
on either side of the guard play no part and a lane lit on both sides is
clocked without a gap. The enable is still formed from registers alone, so no
path runs from the decision to the lane gates, although in a guard a lane
register does act at D. At GUARD = 0 ``guard_active`` stays 0 and the lane
enables are those of the base revision.

Nothing a lane does in a guard reaches the ports. At D0+1 the lanes of the
step decided at D0-8 add column 7 as in the base revision, and every other
lane adds once the product left in its operand registers. From D0+1 the
operand registers take symbol 0, because ``step_mask`` is 0, so in hardware
the accumulators keep their values from D0+2. No column is read in a guard,
so the coefficient inputs carry no valid data and the accumulators go
unknown in four-state simulation. The output register takes only the lanes
in ``prev_mask``, which holds the step decided at D0-8 for the vector at D0+2
and is 0 for the rest of the guard. The next step loads its lanes at its D+2
with ``first_column``, so no value from the guard is added to it.

16.5 Size and layout
--------------------

The layout ECO is the hand-written script ``eco/guard_edits.tcl`` on the
routed base database (run record r17). From release 1.4 it maps these gates
onto spare cells of the base, so that the guard revision changes the
interconnect alone (section 18.5). It finds every tap by query from a
register that synthesis kept by name, and changes the decision at the points
listed below, ahead of its fan-out, so the sinks of the decision (the dwell
counter, the table index, the FIFO pointers and occupancy, the step window,
the underflow count and the port-1 inputs of the SRAMs) keep their base
logic.

=========================  ===============================  ==========================================
Point                      Change                           Terms of section 16.3 that it carries
=========================  ===============================  ==========================================
``dwell_last`` output      AND with ``!guard_active``       ``advance``, ``take_next``, ``walk_end``,
                                                            ``runs``, ``switched``, the entry select
Entry 0 and next ready     blocked by ``guard_set``         ``step`` and ``consume`` at a switch
Current ready              blocked by ``guard_active`` and  ``step`` and ``consume`` in a hold
                           ``guard_count`` of 2 or more
Dwell counter enable       AND with ``!hold``               dwell count held through a guard
Underflow term             AND with ``!guard_next``         ``underflow_event``
Lane gate enables          OR with ``guard_active``         ``lane_enable[b]``
=========================  ===============================  ==========================================

With ``dwell_last`` gated, a guard period is an ordinary period of the dwell
to the base's decision logic. ``runs`` then includes ``hold`` and ``advance``
leaves it out, as section 16.3 requires, but the dwell counter would count the
period, which its gated enable prevents. The ready terms are blocked with
decodes of flops alone, because ``guard_next`` depends on the entry switch and
would lengthen the step path. In every period that runs, the blocked term of
the selected entry equals ``selected_ready & !guard_next``, so ``step`` and
``consume`` are those of section 16.3. ``step_possible`` keeps the unblocked
ready terms, as the patched RTL does. The patched RTL therefore needed no
restatement.

The guard logic takes the cells below in release 1.8, nine flops and 44
logic cells before repair.

============================================  =====  ===========
Logic                                         Flops  Logic cells
============================================  =====  ===========
GUARD, CTRL write and read-back               4      10
``guard_count``, ``guard_active`` and terms   5      20
Decision points                               0      6
Lane enables                                  0      8
Total                                         9      44
============================================  =====  ===========

This is one flop more than the requirements' estimate of eight, for the
registered ``guard_active``. In releases 1.1 to 1.3 the ECO added these
cells in free rows, and repair added 16 buffers for slew and load on the new
nets, so 67 cells were added and none was moved, resized or removed, against
the requirements' 300. The nine flops took the clock leaf of the nearest flop
of their module and joined scan chain 1. From release 1.4 no cell is added,
moved or removed: the gates, the buffers for slew and the nine flops are
spares of the base, whose clocks and scan places they keep (section 18.5).
SRAM placement, the clock tree and the power grid are those of the base
revision, which the sign-off configuration of the guard revision holds to the
base's routed layout.

Two earlier layouts matched the synthesized netlist of the patched RTL to the
base database automatically and copied what had no match. They added 673 and
2,461 cells, because the new step term had no single net in the base and the
FIFO occupancy counters' adders were copied (run record r13).

16.6 Limits
-----------

The guard is a programmed hold, so the latency limit of section 7.2 and the
throughput of section 7.1 count unguarded periods only. Each guard that a
symbol waits through adds 8G cycles, and a superframe strobe in the last
guard period restarts the guard for entry 0, which then counts again. A
symbol taken at D0-9 that waits through a guard of 15 and its restart leaves
19 + 16 x 15 = 259 cycles later. The guard revision's latency and idle-power
runs program a guard of 0. At that value ``guard_active`` stays 0 from reset,
every new term is inactive and the lane enables are those of the base
revision, so the idle condition of section 12 is unchanged. The decision path
gains one gate on ``dwell_last`` and one on each ready term. In the ECO
layout of run r17 its worst slack at ss is 2.95 ns against the base's 3.05
ns, and that of the lane gate enables 5.45 ns against 5.55 ns. Run record
r25 compares the guard's paths of release 1.4 with those of release 1.3.

16.7 Verification
-----------------

The reference model takes the guard as the block interface, section 8, gives
it. The guard revision's testbench runs every base run at GUARD = 0, nine of
them in its twelve runs and the random runs of seeds 2 and 3 as a second
bench in its sign-off configuration. The base
host run writes 1s to CTRL bits [11:8] twice and expects them to read 0, and
it writes CTRL to 0 a few accesses later, before any superframe strobe, so
no guard starts. The guard revision's testbench expects GUARD (15) in those
two reads. Two runs of its own cover the guard, listed below.

================  ============================================================
Run               Content
================  ============================================================
guard             GUARD of 0, 1 and 15, switches at strobes, back-to-back
                  switches of length-1 entries, the table end, superframe
                  restarts, strobes in a guard with and without a swap, GUARD
                  written in a guard, both resets in a guard, CTRL.EN cleared
                  in a guard, underflow after a guard, entries with lit mask 0
guard_random      random tables, GUARD values, strobes, host accesses and
                  resets (seed 4)
================  ============================================================

The testbench prints the longest guard measured at GUARD = 15 as
``guard_hold_periods``, which the guard revision's sign-off configuration
holds to exactly 15. The gate-enable check of section 14.3 runs on the guard
revision with its own rules added (a patch in eco/): every lane gate open
through a guard, none in a reset, and the FIFO gate open in the decision
cycle of a step that ends a guard. It was seen to fail with the lane term
removed, with ``ready_current`` dropped from the FIFO gate's term and with
``guard_active`` left without reset. The guard revision's mutant runs catch
29 of 30 mutants and 18 of 20 in control logic. The two
control survivors lie in the logic of ``guard_active``, whose only effect
that the ports cannot see is the lane gate enables, which the gate-enable
check covers.

17 Speed grade at 100 MHz
=========================

17.1 Targets
------------

The speed grade ``sifnos_bhp_100`` is the base revision (no guard) with
sym_clk at 10.0 ns, for modulators that run each beam at 12.5 Mbaud. Its
function at every port is the base revision's, cycle for cycle: a vector
every 8 cycles, a latency of at most 19 cycles and the same register map.
The top module keeps the name ``sifnos_bhp`` and the port order, pin sides
and outline of the 80 MHz revisions, so the grade can replace the base block
in place. Its limits differ from the base revision's only as listed below.

==================================  ==================  ==================
Item                                80 MHz revisions    100 MHz grade
==================================  ==================  ==================
sym_clk, functional mode            12.5 ns             10.0 ns
Crossings and asynchronous inputs   at most 12.5 ns     at most 10.0 ns
SRAM power for the drop             6 mW each           7.5 mW each
Block share of the static drop      1.8 %               derived in 17.6
Outline                             from utilization    the 80 MHz outline
==================================  ==================  ==================

The hclk period, the shift mode, the uncertainties, the port budgets in ns,
the idle-power limit, the cell limit and the throughput and latency limits
are unchanged.

17.2 Budgets at 10 ns
---------------------

A cut from 12.5 to 10 ns takes 2.5 ns from every full-cycle path and 1.25
ns from the half-cycle SRAM reads. The port budgets keep their external
delays in ns, so the time left inside the block shrinks as listed below.

==============================  ========  ===============  ===============
Ports                           External  Left at 12.5 ns  Left at 10.0 ns
==============================  ========  ===============  ===============
sym_valid, sym_data, sym_ready  5.0 ns    7.1 ns           4.6 ns
sf_strobe                       6.5 ns    5.6 ns           3.1 ns
vec_data, vec_lit, vec_strobe   5.6 ns    6.5 ns           4.0 ns
AHB-Lite and irq (hclk)         9.0 ns    10.4 ns          10.4 ns
==============================  ========  ===============  ===============

The budgets on the latency chain of section 7.3 and on the host read become
those below. The SRAM figures rest on its typical model and are estimates.

==============================  ===========================================  ========
Path                            Arithmetic                                   Budget
==============================  ===========================================  ========
decision to SRAM address        10.0 - 0.4 uncertainty - 1.1 x 0.103 setup   9.49 ns
SRAM read data to lane input    5.0 half period - 1.1 x 0.529 access         4.02 ns
                                - 0.4 uncertainty
SRAM port 0 to host response    as the lane input, half a period             4.02 ns
lane multiply-accumulate        10.0 - 0.4 uncertainty                       9.60 ns
accumulator to vec_data         10.0 - 0.4 uncertainty                       9.60 ns
held address to the counters    maximum delay, clock latency ignored         10.00 ns
==============================  ===========================================  ========

Each budget is further reduced by clock skew and by the capturing
register's setup. The accumulator path must also hold the addition that the
carry-save lane moves out of its loop (17.3).

17.3 RTL changes
----------------

The grade's RTL is the frozen RTL of section 14.5 with the patch in
``grade/``, applied to a copy in the build folder, as the guard revision's
is. Each change answers a path of release 1.1's sign-off timing (run r19, ss,
extracted) that fails or nearly fails at 10 ns, or a review finding. They are
listed below with the slack of that path at 12.5 ns and its estimate at 10 ns.

==========================================  ==========  ==============================================  ================
Change                                      Unit        Path of run r19                                 Slack, 12.5 / 10
==========================================  ==========  ==============================================  ================
Accumulators in carry-save form, loaded     bhp_lane    ``u_lane[0].symbol[1]`` to                      +1.22 / -1.28 ns
with the rounding constant at column 0                  ``u_lane[0].accumulator_real[18]``
Sum and carry added beside the lane, and    bhp_lane,   ``u_lane[2].accumulator_real[10]`` to           +3.14 / +0.64 ns
the rounding reduced to a shift             bhp_output  ``u_output.vec_data[51]``
Register writes decoded on hclk and held    bhp_ahb,    ``u_ahb.hold_address[6]`` to                    +1.52 / -0.98 ns
with the address (six ``hold_*_write``      bhp_regs    ``u_regs.drop_count[15]`` (maximum delay)
flops)
Underflow count formed ahead, the event     bhp_regs    ``u_scheduler.phase[1]`` to                     +1.98 / -0.52 ns
its last select; the interrupt level ORs                ``u_regs.underflow_count[15]``
the event in last
Carry word bit 0 not stored (always 0)      bhp_lane    design review, finding SG-9                     none
==========================================  ==========  ==============================================  ================

The multiply-accumulate stays in one cycle and the latency chain of section
7.2 gains no register. The host decode is loaded with ``hold_address`` when
the request rises and is still while it is high, so the crossing scheme of
section 2.4 and its constraints cover the new flops by their ``hold_`` names.
A table write is still refused while CTRL.EN is set.

17.4 Lane arithmetic
--------------------

Each part of a lane sums two 12 x 12 signed products and the accumulator.
The grade forms each product as twelve partial-product rows of the
accumulator's 28 bits: row j is the sign-extended symbol part shifted by j
where coefficient bit j is set. The top coefficient bit weighs -2^11, so its
row is negated, and so is every row of the subtracted product of the real
part. A negated row is taken as the inverted shifted operand, and its +2^j
is collected into one correction row, because the corrections of a part sit
at distinct bits (real) or add as two bits at bit 11 (imaginary).

With the two accumulator words each part has 27 rows, which seven levels of
3:2 compressors reduce to a sum and a carry word, both registered. No carry
propagates inside the loop. At column 0 the sum word loads 1024 and the
carry word 0, so after eight columns sum + carry is the frozen accumulator
plus 1024, modulo 2^28. The 28-bit addition of sum and carry stands in the
lane, and the output stage takes bits 27:11 of its result, which is the
frozen ``(acc + 1024) >>> 11``, and saturates as before. Bit 0 of a carry
word is always 0 and is not stored, so the lanes add 432 flops.

17.5 Layout
-----------

The grade is laid out by the base revision's scripts. They read one
revision file after their own settings, and the grade's file changes only
two values: the core is given as the 80 MHz core (2,447.66 x 1,882.24 um,
die 2,467.90 x 1,904.00 um) instead of being derived from the utilization,
and every SRAM is fed at both ends of its bars (17.6). The macros, the
bands, the pins, the clock root and the scan chains are placed as in
sections 9, 10 and 13. The base revision reads no revision file, and its
routed DEF is that of release 1.1 byte for byte. ``make signoff`` checks it
against the committed SHA-256 digest.

The grade has about 13,400 synthesized cells more than the base revision,
almost all in the lanes' compressor rows, so its utilization at the given
core is 48.8 % placed and 49.0 % routed against 46 % (run r21). The
floorplan check holds a given core to its size and to at most 50 %
utilization.

17.6 Power and drop share
-------------------------

At 100 MHz the standard cells draw 52.9 mW at full load at the typical
corner (run r21, idle-power check), against 33.5 mW for the base revision
(runs r12 and r22). The larger part of the rise is the lanes' compressor rows, which
all switch at full load. The SRAMs are taken at 7.5 mW each. The chip grid
of section 11 is loaded at this density, and its drop is derived below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Block at full load                     52.9 mW standard cells (r21) and
                                       9 x 7.5 mW SRAMs, 66.9 mA at 1.80 V
Current density                        66.9 mA over 4.699 mm2, 14.2 mA/mm2
Current drawn from one strap           2.14 uA per um of its length
Strap resistance                       2.85 mohm per um
Drop at the middle of the core         i r L^2 / 8 = 27.4 mV, 1.52 %
=====================================  ==========================================

The block therefore has 3 - 1.52 = 1.48 % of the drop, and the grade's
sign-off configuration holds it to 1.45 % (26.1 mV). With the base
revision's grid the grade dropped 1.51 % on VDD, with its FIFO SRAMs fed at
both ends (run r20). The worst points were then the coefficient and dwell
SRAMs' supply pins, at 24 to 27 mV, at the ends of their bars away from the
feed, while the FIFO SRAMs' had fallen to 16 mV. Every SRAM is therefore fed
at both ends: beside each edge a second met3 bus of the other net stands 3
um beyond the first, with met4 stubs from the bar ends into it. The drop is
then 0.89 % on VDD and 0.87 % on VSS (run r21). Both figures rest on the
SRAMs' assumed 7.5 mW and are estimates.

17.7 Verification
-----------------

The reference model is that of release 1.1, and the testbench is that of
section 14.2, both run with ``+period_ns=10``. All twelve runs pass on the
grade's RTL and on its synthesized and final netlists, and sign-off's
coverage, mutant and gate-level checks run on them. Before release 1.3 the
testbench kept hclk at exactly 20 ns with a fixed phase in its directed
runs. At 10 ns that is twice sym_clk and in phase, so the runs blank, host
and superframe never met the one-edge cases that they wait for, on the
frozen RTL as on the grade's (run r20). Moved to any other whole-nanosecond
phase, the same testbench either passed or missed a case, and never showed
a mismatch against the model (run r24).

The grade's mutant draw leaves three survivors. The scheduler's ``stepping``
stuck at 1 and the FIFO gate term ``write_enable || stepping`` stuck at 1
change no port (section 14.4), and the gate-enable check fails on a copy of
the grade's RTL with either of them. Bit 0 of a constant row inverted in a
lane's compressor tree survived the arithmetic run of release 1.2, because
the accumulator's lowest bit then toggles and the error cancels over an
even number of columns. The low-bit rounding vectors of section 14.2 were
written for it, and the arithmetic run fails on that mutant.

The equivalence tool was asked to prove the grade's RTL equal to the frozen
RTL at the ports, with registers free. It gave no answer (exit 2) on the
whole design, in its modes reset, twoway and replace with budgets of 200 to
300 s, and none on the lane with the rounding or on the host side alone. In
its place stand the own checks below, each seen to fail on a bad input.

===================  ===============================================  ========================
Check                Content                                          Seen to fail with
===================  ===============================================  ========================
Host proof           ``bhp_ahb`` and ``bhp_regs`` of the grade        table writes not refused
                     against the frozen ones, every output, from a    while CTRL.EN is set
                     reset with all registers at 0 (property
                     directed reachability, unbounded)
Lane lemmas          a 3:2 compressor keeps the sum and its carry     carry not shifted; one
                     bit 0 is 0; the reduction takes each of the 27   row taken twice
                     rows once (proved over all inputs)
Partial products     rows and corrections give +/-a x b for all       the negated row moved
                     4,096 x 4,096 operand pairs of both signs        to bit 10
Lane random run      grade lane and rounding against the frozen       rounding constant 1023
                     ones, 2,000,000 cycles, accumulators and words
===================  ===============================================  ========================

The host proof also covers the saturation of UNDERFLOW_COUNT at 0xFFFF,
which no run reaches. Sign-off's own rtl check proves the grade's final
netlist equal to the grade's RTL, and ``make grade-equiv`` proves the placed
netlist.

17.8 Results
------------

The grade's figures from the release run r34 of release 1.8 are listed
below against its targets. The drop and the paths that touch the SRAMs rest on their typical
model and are estimates.

====================================  ==================  ====================
Figure                                Target              Grade
====================================  ==================  ====================
sym_clk setup at ss, extracted        at least 0          +0.750 ns
Hold at ff                            at least 0          +0.136 ns
Static drop, VDD and VSS              at most 1.45 %      0.89 % and 0.87 %
Idle against full-load cell power     at most 15 %        7.82 %
Vector period, latency                8, at most 19       8, 19 cycles
Synthesized cells                     at most 52,500      31,061
Die area                              4.65 to 4.75 mm2    4.699 mm2
Utilization, routed                   at most 50 %        48.97 %
DRC and LVS                           clean               clean
====================================  ==================  ====================

The run record r20 gives the worst path of each class of section 17.3
before and after, on the layout of release 1.3; the classes were not timed
again on the layout of release 1.8. The release run r34 gave SIGNOFF PASS
for the grade under the release bars, with every own check passed.

18 Spare cells
==============

18.1 Islands
------------

From release 1.4 the base revision carries spare cells, so that a late change
of its function needs new masks only from mcon upward. The guard revision of
section 16 is the first such change (section 18.5). A spare stage adds the
spares after placement and before the clock tree. They are grouped in islands
beside the logic that a late change is likely to touch. Each island is
anchored at the median position of the registers listed below, and its cells
take the free sites nearest to the anchor. No island lies in the empty west
part of the lane band, west of u_dwell.

=========  ==========================================  =============
Island     Anchor registers                            Flop domains
=========  ==========================================  =============
scheduler  decision registers of ``u_scheduler``       sym_clk
           (``ready_*``, ``running``, ``dwell_last``,
           ``switched``, ``phase``)
fifo       ``u_fifo_ctrl``                             sym_clk
root       the ten root clock gates                    sym_clk
regs       ``u_regs`` in the lane band                 sym_clk
host       ``u_regs`` and ``u_ahb`` in the host band   sym_clk, hclk
lanes01    ``u_lane[0]`` and ``u_lane[1]``             sym_clk
lanes23    ``u_lane[2]`` and ``u_lane[3]``             sym_clk
lanes45    ``u_lane[4]`` and ``u_lane[5]``             sym_clk
lanes67    ``u_lane[6]`` and ``u_lane[7]``             sym_clk
=========  ==========================================  =============

bhp_regs lies in two places. Its register file, the CTRL decode and the
read-back multiplexer sit in the lane band between the FIFO control and the
clock gap, and its side of the host crossing sits in the host band beside the
AHB front end. Each place has an island. The scheduler island is anchored at
the step decision rather than at all of the scheduler's registers, whose
median lies 70 um further north by the dwell table's pattern registers.

18.2 Contents
-------------

The spares of each island are listed below by kit master (prefix
sky130_fd_sc_hd\_\_ left out). The flops are sdfrtp_1, listed by clock domain.

=============  =========  ====  ====  ====  ====  =======  =======  =======  =======  =====
Master         scheduler  fifo  root  regs  host  lanes01  lanes23  lanes45  lanes67  Total
=============  =========  ====  ====  ====  ====  =======  =======  =======  =======  =====
a21o_1         0          0     0     8     0     0        0        0        0        8
a21oi_1        2          2     2     2     2     2        2        2        2        18
a22o_1         10         0     0     0     0     0        0        0        0        10
and2_1         4          2     2     2     2     2        2        2        2        20
and2b_1        6          0     0     2     0     0        0        0        0        8
buf_8          4          1     1     8     1     1        1        1        1        19
diode_2        2          2     2     2     2     2        2        2        2        18
dlygate4sd3_1  2          2     2     2     2     2        2        2        2        18
inv_1          5          3     3     3     3     3        3        3        3        29
mux2_1         12         2     2     10    2     2        2        2        2        36
nand2_1        3          3     3     3     3     3        3        3        3        27
nor2_1         3          3     3     5     3     3        3        3        3        29
nor4_1         0          0     0     2     0     0        0        0        0        2
o21ai_1        2          2     2     2     2     2        2        2        2        18
o31a_1         2          0     0     0     0     0        0        0        0        2
or2_1          8          2     18    2     2     2        2        2        2        40
or3_1          2          0     0     0     0     0        0        0        0        2
or4_1          2          0     0     2     0     0        0        0        0        4
xnor2_1        7          1     1     1     1     1        1        1        1        15
xor2_1         1          1     1     1     1     1        1        1        1        9
sym_clk flop   14         4     4     12    4     4        4        4        4        54
hclk flop      0          0     0     0     4     0        0        0        0        4
Total          91         30    46    69    34    30       30       30       30       390
=============  =========  ====  ====  ====  ====  =======  =======  =======  =======  =====

The mix follows from a mapping of the guard logic of section 16 onto the
spare library, which holds the two-input NAND, NOR, AND, OR, XOR and XNOR,
the inverter, the two-input multiplexer, the AND-OR cells a21o, a22o, o31a,
and2b, or3, or4 and nor4, AOI21 and OAI21 (a21oi, o21ai), a strong buffer
(buf_8), a delay cell for hold (dlygate4sd3_1) and a diode. The islands were
sized on the first metal-only mapping of release 1.4, 42 gates, six buffers
for slew (section 18.5) and nine flops, listed below by the islands that
their taps reach. The mapping of release 1.8 takes 45 gates, nine buffers
and nine flops from the same islands and one buffer from the fifo island.

==================  ============================================  =====
Islands in reach    Mapped gates and flops                        Cells
==================  ============================================  =====
regs                mux2_1 x4, a21o_1 x4, or4_1, nor2_1, buf_8    15
                    x4, sym_clk flop x4
scheduler           a22o_1 x5, mux2_1 x5, xnor2_1 x3, and2b_1     34
                    x3, or2_1 x3, or4_1, o31a_1, and2_1, or3_1,
                    inv_1, buf_8 x2, sym_clk flop x5
root                or2_1 x8                                      8
==================  ============================================  =====

The islands in reach hold twice the mapped count of each master on top of a
basic stock, so one more change of the guard's size still finds its spares
there. Every island holds the basic stock of two-input gates, inverters,
multiplexers, AOI21 and OAI21, one strong buffer, two delay cells, two diodes
and four sym_clk flops, and the host island four hclk flops as well. The
mapping first took a nor4_1 for the CTRL address decode, whose output rose in
0.79 ns at ss into a single load against the limit of 0.75 ns, so the decode
is an or4_1 that blocks the serve term, and the regs island holds both. The
390 spares are 2.2 % of the 17,523 synthesized cells of release 1.8.

18.3 Spare stage
----------------

The spare stage is a script of its own between placement and the clock tree,
and only the base revision runs it. Every placed cell is held while the
spares are legalized, so the placement of release 1.3 is kept up to that
point. The stage then works as listed below.

* The inputs of the logic spares are tied low through a tie cell
  (sky130_fd_sc_hd__conb_1) for every four spares, and their outputs are
  left open. The diodes are left unconnected. Logic spares, tie cells and
  tie nets are dont_touch.
* Each spare flop takes its domain's clock port, so the tree builder makes
  it a sink of the ungated tree, and its reset pin takes the reset net of
  the nearest register of its domain among the island's anchor registers.
  The data input is tied low. The flops stay free, because the tree builder
  refuses held sinks. Repair may size them, and one was sized to sdfrtp_2.
* Each spare flop joins the chain whose stripe contains it, after the
  nearest flop of the chain that is neither its last nor a synchronizer
  stage. The stripes are still set by the functional flops alone, so the
  chain ends stay where the functional stitch put them, and the scan pins
  are those of release 1.3 (section 9.4).

18.4 Scan chains
----------------

The chain lengths of the base revision before and after the spare stage are
listed below. The guard revision keeps them.

=====  =======  ============  ============
Chain  Clock    Release 1.3   Release 1.4
=====  =======  ============  ============
0      sym_clk  210           216
1      sym_clk  210           235
2      sym_clk  210           221
3      sym_clk  210           214
4      sym_clk  210           210
5      sym_clk  210           218
6      sym_clk  204           204
7      hclk     105           109
=====  =======  ============  ============

18.5 Metal-only guard revision
------------------------------

From release 1.4 the guard revision is a change of the base's interconnect
alone. The ECO script takes the gates of section 16.5 as the same
hand-written edits, and each gate takes the free spare of its master nearest
to the median of its taps. A tap that repair buffered is read from the copy
behind its buffers or inverter pairs that passes nearest to the spare, so
that no long branch loads the original net. The nine guard registers take
spare sym_clk flops whose reset comes from the same source as the module's
registers: GUARD in the regs island beside the CTRL register, and
``guard_active`` and ``guard_count`` in the scheduler island. Their clocks,
scan connections and places are those of the base. A guard register or gate
whose output slew, estimated from the placement, exceeds 0.5 ns (two thirds
of the limit, since the estimate is not the extracted wire) and which drives
more than two loads or a load beyond 100 um drives them through a spare
buffer beside it. A net of the base that the spares tap and whose estimate
then exceeds 0.5 ns keeps its old loads: a spare copy of its driving gate
within 100 um drives the taps where one exists, and otherwise a spare
buffer on the way from the driver to the taps, except that a logic gate's
net takes a buffer only above 0.6 ns, because a buffer loads a weak gate
as much as the taps. In release 1.8 that took nine buf_8 spares, for the
four GUARD registers, ``guard_active``, ``guard_next``, the dwell counter
enable and two copies of the AHB hold registers' write data, and one
and2_1 that copies the CTRL write strobe's gate. No hold repair was
needed, so no delay cell is used.

The changed nets are those whose pins changed: in release 1.8, 112 nets lost
a pin or are new and are routed anew, and 16 only gained pins and keep
their wires. The route runs in a session of its own
that reads the edited layout as DEF, with every other net, the clock nets
included, held as special wiring of its own shapes, so that the router
neither moves nor reroutes it. The changed nets are kept to met1 to met3 as
far as the router can, and their routes are then spliced into the edited
layout. Antennas are cured by layer hops, which the router adds as metal
bridges, and no diode was needed.

The route does not hold met4 exactly. Changed nets that had met4 in the
base and are routed anew lose it, and branches of extended nets join their
met4 wires by new vias (144.4 um2 of met4 in the GDS XOR of release 1.8;
in release 1.4 the first kind was the dwell counter enable and the second
three copies of the AHB hold registers' outputs). The changed nets are kept
to met1 to met3 as far as the router can. With the top routing layer at
met3 the router draws anew every changed net that has met4, which removed
the met4 of all such nets in a trial route of release 1.4. Every change stays on the changed nets:
the held-wiring check finds every other net's wiring, met4 included, equal
to the base's. The sign-off configuration of the guard revision therefore
keeps the base layers, placement, clock tree, pins, pin order and outline,
with no cell added, moved or removed, and leaves met4 out of its frozen
layers with that reason.

Three own checks cover the metal-only change, each seen to fail once on a bad
input (run record r25).

===================  ================================================  =====================
Check                Content                                           Seen to fail with
===================  ================================================  =====================
Held wiring          every net outside the changed set, clock and      one clock net's met4
                     supply nets included, has the base's wiring,      segment moved by
                     compared shape by shape with the base's DEF       0.14 um
GDS layers           XOR of the base and guard GDS by layer; lists     one cell moved by one
                     the changed layers and fails on any change up     site
                     to li1
Spare islands        the floorplan check counts the spares by island   the fifo island
                     and master against section 18.2 and holds each    removed
                     within 120 um of its anchor
===================  ================================================  =====================

19 Compact derivative
=====================

19.1 Targets
------------

The compact derivative ``sifnos_bhp_compact`` is the base revision in a
smaller die, for gateway chips with less room beside the modulator. Its RTL
is the frozen RTL of the base revision with no patch, and its constraints,
clocks, modes, port budgets, pin edges, port order and routing layers are the
base's. The testbench and the reference model are those of the base, so no
behaviour differs. The targets that differ from the base's are listed below.

============================  ==============================  ==================================
Item                          Base revision                   Compact derivative
============================  ==============================  ==================================
Die                           2,467.90 x 1,904.00 um          at most 3.80 mm2
Core aspect ratio             1.300                           1.3 to 1.6
Utilization                   46 %                            derived from the outline, about 57 %
Static drop, block share      1.8 %                           derived again (section 19.5)
SRAM supply bars              fed at one end                  fed at both ends
Scan chains                   pins from the functional flops  balanced with the spare flops
============================  ==============================  ==================================

The spare islands and their contents are those of section 18, made by the
same spare stage.

19.2 Outline
------------

The macro rows of the base need 2,382.44 um of width (section 9.3), and the
core's aspect ratio may not exceed 1.6, so the widest core that holds them
is also the largest that the die area allows. The core is 5,298 sites of
0.46 um by 560 rows of 2.72 um, 2,437.08 x 1,523.20 um, an aspect ratio of
1.600. With the base's margins of 10.12 um and 10.88 um the die is
2,457.32 x 1,544.96 um, 3.796 mm2. The sum of the core's contents is
listed below, with the taps scaled to the smaller rows.

==================================================  ==============
Item                                                Area (um2)
==================================================  ==============
9 SRAMs                                             1,904,065
Standard cells with scan flops (section 9.1)          171,127
Spare cells (section 18)                            about 3,500
Taps, estimated from the row length                 about 28,500
Total                                               about 2,107,000
Core, 2,437.08 x 1,523.20 um                        3,712,080
==================================================  ==============

The utilization is therefore about 57 %. The floorplan report gives the
figure that the layout counts.

19.3 Bands and macros
---------------------

The rows of the base stay at their x positions, with the same channels and
gaps, which leaves an east region of 54.6 um. Of the core's height, 835 um
go to the macro rows, and 688 um are left for the host band, the lane band
and the north channel together, against 1,047 um in the base. u_dwell with
its keep-outs needs 421.5 um of the lane band's height. Two ways to share the
688 um were compared by their channel budgets (section 19.4).

=====================================  ==============================================
Floorplan                              Result
=====================================  ==============================================
Host band kept (201 um), lane band     The lane band is 424 um tall, 2.5 um more than
between the rows                       u_dwell with its keep-outs, so no cell can pass
                                       beside u_dwell and the scheduler is cut off
                                       from the lanes to the east of it
Narrower core with a macro moved       A host band of 201 um and a lane band of 560 um
                                       give a core at least 1,659 um tall, so at most
                                       2,241 um wide. A row of four macros needs
                                       2,382 um. A fourth macro out of each row has no
                                       room in the lane band beside u_dwell, and one
                                       turned by 90 degrees still needs 2,301 um
Host band folded into the lane band    A south channel of 63 um serves the south
(chosen)                               row's port-0 pins as the north channel serves
                                       the north row's. The lane band is 561 um tall
=====================================  ==============================================

The bands of the derivative are listed below from south to north.

================  ======  ==============================================
Band              Height  Contents
================  ======  ==============================================
South channel     63.3    port-0 pins of the south row, their drivers,
                          the port-1 address drivers of its south edge,
                          and the AHB front end beside the host pins
                          below the clock gap
South macro row   416.5   u_fifo1, u_coef0, u_coef1, u_coef2
Lane band         561     bhp_input at the west edge, u_dwell over the
                          FIFO columns, bhp_scheduler and the FIFO
                          control east of it, bhp_regs above the clock
                          gap, the lanes along both rows, the clock root
                          at the clock gap
North macro row   416.5   u_fifo0, u_coef3, u_coef4, u_coef5
North channel     63.6    port-0 pins of the north row
================  ======  ==============================================

u_dwell moves west, its east edge in line with u_fifo1's, so that the
lanes under u_coef0 and u_coef3 keep the lane band's full height. In the
base's place it would leave them 72 um above and below. The macro
positions are given below in die coordinates. The rules of section 9.3 for
orientations, track alignment and keep-outs are unchanged.

===========  ======  =====================  =====================
Instance     Orient  x (um)                 y (um)
===========  ======  =====================  =====================
u_fifo1      R0      50.12 to 733.22        74.16 to 490.70
u_coef0      R0      793.22 to 1,273.00     93.20 to 490.70
u_coef1      R0      1,373.00 to 1,852.78   93.20 to 490.70
u_coef2      R0      1,912.78 to 2,392.56   93.20 to 490.70
u_fifo0      MX      50.12 to 733.22        1,053.58 to 1,470.12
u_coef3      MX      793.22 to 1,273.00     1,052.22 to 1,449.72
u_coef4      MX      1,373.00 to 1,852.78   1,052.22 to 1,449.72
u_coef5      MX      1,912.78 to 2,392.56   1,052.22 to 1,449.72
u_dwell      R0      253.46 to 733.24       569.30 to 966.80
===========  ======  =====================  =====================

19.4 Channel budget
-------------------

The budget counts the routing tracks of each channel against the nets that
must cross or run along it, before the first layout. Tracks are counted at
pitches of 0.34 um (met1), 0.46 um (met2), 0.68 um (met3) and 0.92 um
(met4), less the global route's reserve on each layer (45, 30, 10 and 10 %)
and less the met4 straps, whose pairs take 6 of every 48 met4 tracks. A
south-row macro's port-0 signals are 74 nets (8 address, 32 write data, 32
read data, select and write enable) and its write mask is tied. The host
logic is assumed in the lane band, which is the worst case for the gaps.

=========================  ===========  ========  ==================================  ======
Channel                    Direction    Tracks    Nets                                Use
=========================  ===========  ========  ==================================  ======
Gap east of u_coef0,       vertical     238       AHB-Lite 90, sf_strobe, resets and  71 %
100 um                                            irq 4, sym_clk trunk, u_coef1's
                                                  port 0 74
Gap east of u_fifo1,       vertical     144       u_coef0's port 0 74, port-1         55 %
60 um                                             address of u_fifo1 5
Gap east of u_coef1,       vertical     144       u_coef2's port 0 74, port-1         54 %
60 um                                             address of u_coef1 4
South channel, under       horizontal   241       u_coef1's port 0 74 to the clock    31 %
u_coef0 to u_coef2                                gap
South channel, under       horizontal   186       u_fifo1's port 0 (43 nets) from     23 %
u_fifo1                                           the west channel
West channel, 40 um,       vertical     94        port 0 of u_fifo1 from bhp_input    46 %
below the lane band                               (43 nets)
West channel, 40 um,       vertical     94        port 0 of u_fifo0 from bhp_input    46 %
above the lane band                               (43 nets)
Gap east of u_fifo0,       vertical     144       u_coef3's port 0 74, port-1         55 %
60 um                                             address of u_fifo0 5
Gap east of u_coef3,       vertical     238       u_coef4's port 0 74                 31 %
100 um
Gap east of u_coef4,       vertical     144       u_coef5's port 0 74, port-1         54 %
60 um                                             address of u_coef4 4
North channel, above       horizontal   247       u_coef4's and u_coef5's port 0 to   30 %
u_coef3 to u_coef5                                their gaps (at most 74 at a point)
East region, 54.6 um       horizontal   n/a       201 east pins on met3, their        --
                                                  buffers and the output registers
                                                  beside them
=========================  ===========  ========  ==================================  ======

The gap east of u_coef0 carries the most. In the base the same gap carried
the 168 nets between the host band and the lane band. Here the host logic
sits in the lane band above the gap, so AHB-Lite and u_coef1's port 0
take their place. The global route judges the budget (section 19.6).

The budget was written with the whole host logic in the lane band. The
first layout (run r27) placed the AHB front end, with its 105 hclk flops,
in the south channel beside the host pins, between x = 1,197 and 1,435 um,
and bhp_regs in the lane band above the clock gap. The AHB-Lite pins then
end in the channel, and the gap carries the front end's held request and
response to bhp_regs instead, about as many nets. The channel's global
route there is the fullest of the layout (section 19.6), and the placement
was kept. The host island of spares follows the front end.

19.5 Power grid and drop share
------------------------------

The grid keeps the base's strap pitch, widths and layers, and every SRAM's
supply bars are fed at both ends, as in the grade (section 17.6). The
block's share of the 3 % drop is derived as in section 11, for the
derivative's current density. The same full-load current of 48.6 mA over
3.796 mm2 is 12.8 mA/mm2 against 10.4 mA/mm2 in the base, so the chip
grid's drop at the middle of the core rises from 1.11 % to 1.37 %. That
leaves the block 1.63 %, and the sign-off configuration holds it to 1.6 %.
The derivative's own full-load power of standard cells, 34.8 mW at tt
(idle-power script, run r27), gives 49.3 mA and 13.0 mA/mm2, a chip grid
drop of 1.39 % and a share of 1.61 %, so the goal of 1.6 % stands. The
SRAMs' current is the estimate of section 11.

19.6 Results
------------

The layout of run r27 is the derivative's first routed floorplan. Its
figures against the base revision's of release 1.4 (run r26) are listed
below. Sign-off figures come from the sign-off command, and the clock
figures from the project's clock tree report. Drop and power rest on the
SRAMs' typical view and are estimates.

================================  ==================  ==================
Figure                            Base (r26)          Derivative (r27)
================================  ==================  ==================
Die                               4.699 mm2           3.796 mm2
Utilization at the floorplan      45.97 %             56.65 %
Utilization, routed (sign-off)    47.13 %             58.33 %
Global route, edges one track     6 before repair,    1 before repair,
over the adjusted capacity        5 after             2 after
Detailed route markers            0                   0
Setup at ss, sign-off             +1.449 ns           +1.599 ns
Hold at ff, sign-off              +0.074 ns           +0.081 ns
sym_clk insertion delay at ss     3.10 ns mean        3.01 ns mean
sym_clk skew at ss and ff         0.29 ns, 0.11 ns    0.34 ns, 0.08 ns
Static drop, VDD and VSS          1.57 %, 1.30 %      0.84 %, 0.79 %
Idle against full load            10.90 %             10.84 %
Placed cells                      24,408              24,690
================================  ==================  ==================

Every gcell edge over its adjusted capacity still had free tracks. After
repair, the two such edges lay in the south channel at the mouth of the
clock gap, beside the AHB front end (x = 1,256 to 1,263 um, y = 55 to
76 um). The insertion delay is shorter than the base's because the root
sits 248 um lower, and the trunk up the clock gap is shorter by as much. The
skew at ss is 51 ps larger than the base's. The drop falls to about half of
the base's, because every SRAM is fed at both ends, as in the grade.

In release 1.8 the derivative was laid out again on the pins of release 1.5
(run r34): setup +1.772 ns at ss and hold +0.101 ns at ff (sign-off), drop
0.84 % and 0.79 %, idle 11.74 % of full load, routed utilization 58.06 %,
24,529 placed cells, and sym_clk insertion of 3.52 ns at ss (mean over the
flops).

The scan chains are stitched again after the spare stage, over the
functional and the spare flops together, in stripes of equal count. The
seven sym_clk chains hold 217 flops each, but one with 216, and the hclk
chain 109. The scan pins stay where release 1.5 placed them, beside that
release's chain ends. The spare islands hold the 390 spares and 94 tie
cells of section 18.2. The scheduler, fifo, root, regs and lane islands lie
in the lane band, and the host island lies beside the AHB front end in the
south channel.

20 Low-power revision
=====================

20.1 Targets
------------

The low-power revision ``sifnos_bhp_lp`` is the base revision's function,
cycle for cycle, with at least 15 % less standard-cell power, because the
rack's thermal budget counts every modulator, lit or idle. The chip can take
it in place of the base without touching its own routing: the outline, the
pins, the constraints by mode, the clocks, the port budgets and the layers
are the base's, and the testbench, the model and the limits are those of the
base as released. Its RTL is the frozen RTL with the patch in ``lp/``. The
targets that differ from the base's are listed below.

==============================  ===================  =======================
Item                            Base revision        Low-power revision
==============================  ===================  =======================
Standard-cell power, workload   15.92 mW (r28)       at most 13.5 mW
Idle standard-cell power        at most 15 % of      at most 15 % of full
                                full load            load, and not above the
                                                     base's in the same run
Pins                            release 1.3          the base's PINS digest
Routed DEF                      release 1.8 digest   its own, release 1.8
==============================  ===================  =======================

Standard-cell power is the sign-off power check's ``power_mw`` less
``macro_power_mw``, at tt over the whole workload run of 57,583 ns, with the
activity of the final netlist and no glitches. The spare stage, the macros,
the bands, the grid and the clock root are the base's, so a guard revision
(section 18.5) can be built on this one as on the base.

20.2 Power budget by cause
--------------------------

The sign-off power check of the base revision (release 1.5, run r28) is
summed by instance group below. Its kinds are clock 3.22 mW, sequential
3.55 mW and combinational 9.14 mW.

=======================================================  =========  ========
Group                                                    Cells      mW
=======================================================  =========  ========
Synthesized logic (lanes' multipliers and adders,        15,437     5.09
decode)
Buffers and inverters kept from the timed placement      5,377      3.69
(rebuffer*)
Named flops (lanes 1.76, scheduler 0.50, registers       1,627      3.56
0.33, FIFO control 0.29, AHB 0.24, spares 0.21, input
0.15, output 0.07)
Ungated sym_clk tree, root and trunk                     115        1.97
Lane, output and FIFO gate branches with their gates     171        1.13
hclk tree                                                8          0.13
Other (port buffers, SRAM address drivers, repair        about      0.36
and hold buffers, ties, taps)                            236,000
=======================================================  =========  ========

The goal needs 2.42 mW. Three causes are flow and clocking choices, not the
function, and come first. Two fallbacks were named before layout.

1. The timed placement repairs slew, load and fanout on its own and keeps
   what it adds (+20.2 % of cell area at +0.55 ns in that pass). Removing a
   buffer saves its internal power and input load, not the wire that it
   drove, so the cause is budgeted at 1.0 to 1.4 mW.
2. The repair after the clock tree resized 7,017 cells, 4,982 of them up,
   with no endpoint failing. Budget 0.3 to 0.5 mW.
3. The ungated sym_clk tree runs in every cycle, lit or idle, and reaches all
   18 SRAM clock pins and the nine spare islands. Gating the SRAM clocks and
   the register file's host fields is budgeted at 0.5 to 0.7 mW, each new
   gate's own clock pin and branch charged to it.
4. First fallback: the spare flops of each island behind a gate of their own
   at the root, opened by scan enable in shift.
5. Second fallback: the mapping of the lanes' multipliers at synthesis.

Each measure was judged by the sign-off power check on a routed layout, which
the flow reaches in about a minute here, and dropped if it did not pay. The
measured shares are given in section 20.6.

20.3 Clock gates
----------------

Every new gate is a ``bhp_clock_gate`` at the root, placed and held with the
others before the timed placement (section 10). Each enable comes from
registers, and each gate has an assertion that no register or SRAM input
behind it would have changed while it is closed. The gates are listed
below.

===================  ==================================  =========================================
Gate                 Behind it                           Enable
===================  ==================================  =========================================
u_coefficient_gate   u_coef0..5, both ports              ``step_possible`` (a decision cycle that
                                                         may start a step), ``step_mask != 0``, or
                                                         a coefficient host access
u_dwell_gate         u_dwell, both ports                 ``dwell_read_enable`` or a dwell host
                                                         access
u_fifo_gate          u_fifo0, u_fifo1 (as well as the    unchanged (section 10)
                     FIFO control's 184 flops)
u_register_gate      CTRL.EN, TABLE_LAST, IRQ_ENABLE     the synchronized register write
u_response_gate      the response register (32 bits)     a served access or a memory read's
                                                         second cycle
u_decision_gate      the scheduler's walk state, entry,  ``phase == 7``, the decision cycle
                     dwell count and step window (57)
u_entry_gate         the dwell entry copies (56)         ``entry0_loading`` or ``next_loading``
===================  ==================================  =========================================

Column 0 of the coefficients is read at the decision edge itself, so the
coefficient gate opens in every decision cycle that may start a step. A gate
opened only in the step window reads stale data after any blank period.
While CTRL.EN is 0 u_dwell reads entry 0 in every cycle, so its gate opens
with ``dwell_read_enable`` and not only for the prefetch. The register
file's status, counters, interrupt level and handshake change on scheduler
and link events in any cycle, and stay on the free-running clock. In the
scheduler, the walk state, the current entry, the dwell count, the index,
the bank and the step window change only in the decision cycle, and the
entry copies only in the cycle after a table read. The SRAMs' read data
holds while their clock is stopped, and no reader takes it outside the
cycle after its read.

The gate-enable check runs every testbench run under a top that reads each
gate's enable and gated clock against the model: a gate must be open in the
cycles listed above and closed in all others. Over the twelve runs it counts
steps that start after a blank period, CTRL.EN set after it was 0, sym_rst_n
asserted while hresetn stays high, and status and counter changes with no
host access in flight, and each occurs.

20.4 Layout settings
--------------------

The flow changes are settings of this revision alone, each with the base's
value as its default. They are listed below.

======================  ==============  ======================================
Setting                 Base            Low-power revision
======================  ==============  ======================================
core_size               from 46 %       2,447.66 x 1,882.24 um, the base's
                        utilization     core
pin_source              its pin file    the base's placed DEF, pins copied by
                        (section 9.4)   name
place_keep_resize       kept            0: the timed pass drops its own
                                        buffers and sizes
place_density           0.40            0.60
place_slew_margin       none            20 %
spare_flop_gates        0               1 (section 20.5)
clock_buffers           builder's       clkbuf_4, clkbuf_8, clkbuf_16
                        choice
max_skew                0.15 ns         0.30 ns
clock_sink_slew         libraries'      0.20 ns at ss
                        pace
setup_repair            all             failing: cells of failing paths only
route_slew_margin       none            8 %
======================  ==============  ======================================

Without the timed placement's own buffers, the limits' repair after
placement buffers the long nets between the units. Most of that buffering
sits on the coefficient and symbol buses into the lanes and on the host
write data into the SRAMs, and a denser placement shortens them. Without the
timed pass's sizing, weak drivers into full adders came within 1 % of the
slew limit after extraction, so the repair after placement keeps 20 % of
each limit in hand and the repair on global routes 8 %, since at 3 % the
symbol bus into the lanes reached 0.767 ns after extraction in the layout of
release 1.8. With the builder's own cells, the tree balanced the gated
branches against each other with buf_12 cells. Clock buffers from clkbuf_4
to clkbuf_16 at a skew limit of 0.30 ns build it with fewer and smaller
cells. clkbuf_2 saved another 0.12 mW but made the insertion delay 1.47 ns
longer than the base's, which a chip that takes the revision in place of the
base would have to absorb. The leaves aim at 0.20 ns of slew at ss, not at
the libraries' 0.163 ns, which left 51 ps of sign-off's 150 ps at typical
unused and took 31 more tree buffers and 0.25 mW in the layout of release
1.8 (run record r33).

20.5 Spare islands
------------------

The spare islands and their contents are those of section 18. The sym_clk
spare flops of each island take their clock from a gate of their own,
``island_gate_<island>``, in a row 6 rows below the root gates, so that a
closed gate stops the whole branch to the island. Each gate's SCE is
``scan_en``, so the chains shift through the spare flops as before. Its
enable comes from a hold flop, ``island_gate_hold_<island>``, a scan flop
that resets to 0, loads the low output of its tie cell
``island_gate_tie_<island>`` and joins a chain like a spare flop. A tie cell
on the enable itself would stop the clock for timing, and the spare flops'
scan paths would be left unconstrained. The hclk spare flops of the host
island stay on hclk.

A metal-only change that uses sym_clk spare flops moves the GATE pin of each
island gate that it opens from the hold flop's output to the enable net of
the root gate whose term covers every change of the flops that it takes,
one island for each enable, in the same masks as the change itself. The
RTL of the change puts those flops behind that same ``bhp_clock_gate``. The
tie cell's high output is taken only for flops that change in every cycle,
because it runs the island's whole branch in every cycle (section 21.4).

20.6 Results
------------

The measures were judged one by one on routed layouts, each by the sign-off
power check, and their shares are listed below (run record r29). A row's
figure is the standard-cell power of a layout with every measure above it.
The layouts vary by some 0.2 mW between otherwise equal settings, because
synthesis and placement draw anew on any change.

=========================================================  ========  ========
Layout                                                     mW        Change
=========================================================  ========  ========
Base revision (r28)                                        15.92
SRAM and register-file gates, the base's flow              16.16     +0.24
Timed placement without its own buffering (cause 1)        15.60     -0.56
Failing paths only after the tree (cause 2)                14.84     -0.76
Spare flops behind island gates (first fallback)           14.36     -0.48
Placement density 0.60                                     14.00     -0.36
Clock cells clkbuf_2 to clkbuf_8, skew limit 0.30 ns       13.73     -0.27
Scheduler's decision and entry gates                       13.18     -0.55
Base core, hold flops, slew margins (sign-off fixes)       13.30     +0.12
Clock cells clkbuf_4 to clkbuf_16                          13.42     +0.12
New netlist of release 1.8, the same settings              13.52     +0.10
Clock leaves at 0.20 ns, 8 % slew margin on global routes  13.26     -0.26
=========================================================  ========  ========

The gates of cause 3 did not pay alone on the first layout, where the
ungated tree fell by 0.59 mW and the register file's flops by 0.16 mW but
the new branches cost 0.41 mW and synthesis drew 278 more cells. The
scheduler's gates were added once the power report showed its flops as the
largest group left on the free-running clock. The second fallback, a power
weight at synthesis, did not pay (-0.07 and +0.13 mW) and is not used. The
final layout's figures against the base revision's, both of release 1.8
(run r34), are listed below. Power and drop rest on the SRAMs' typical view and are
estimates.

================================  ==================  ==================
Figure                            Base                Low-power
================================  ==================  ==================
Standard-cell power, workload     16.34 mW            13.26 mW
Clock, sequential, combinational  3.12, 3.57, 9.65    2.18, 2.98, 8.09
Idle against full load            3.63 of 34.93 mW    1.70 of 29.65 mW
                                  (10.38 %)           (5.75 %)
Setup at ss, sign-off             +1.666 ns           +0.955 ns
Hold at ff, sign-off              +0.053 ns           +0.094 ns
Static drop, block share 1.8 %    1.57 %              1.17 %
sym_clk insertion at ss, mean     2.89 ns             3.44 ns
sym_clk skew at ss, sign-off      0.29 ns             0.39 ns
Clock slew at typical, sign-off   101 ps              128 ps
Utilization, routed (sign-off)    47.29 %             46.74 %
Synthesized cells                 17,523              17,514
Placed cells                      24,713              21,452
================================  ==================  ==================

The chains hold 217, 243, 221, 214, 210, 218 and 204 flops on sym_clk and
109 on hclk, with the spare flops and the island gates' hold flops. The pins
equal the base's digest, and the feed points of the assumed chip grid are
the base's 385 on VDD and 395 on VSS.

21 Guard revision of the low-power revision
===========================================

21.1 Targets
------------

The low-power revision is the part that a rack of hot-standby modulators
takes, so it is delivered in both revisions, as the base is. The sixth
level, ``sifnos_bhp_lp_eco``, is the guard revision of section 16 built as a
metal-only change on the low-power revision's routed database of release
1.8, as section 18.5 builds it on the base. Its function is the guard
revision's, cycle for cycle, with its patched model and testbench, all its
runs at 12.5 ns and the base's random seeds 2 and 3 as extra runs. Its
limits are the low-power revision's, so the goal on standard-cell power
holds for it too. The targets that differ from the low-power revision's are
listed below.

==============================  =====================  =====================
Item                            Low-power revision     Its guard revision
==============================  =====================  =====================
Function                        the base revision's    the guard revision's
                                                       (section 16)
Standard-cell power, workload   at most 13.5 mW        at most 13.5 mW, on
                                                       the guard's workload
                                                       run
Cells added, moved, removed     \-                     0, 0, 0
Masks                           \-                     no change up to li1
Clock tree, placement, pins,    \-                     the low-power
outline                                                revision's
Wiring of unchanged nets        \-                     the low-power
                                                       revision's, net by net
Routed DEF                      release 1.8 digest     own, from the start
                                                       database of that
                                                       digest
==============================  =====================  =====================

21.2 RTL
--------

The RTL is the frozen RTL with the low-power patch and then the guard's
change as one patch on top of it (``lp_eco/rtl.patch``). The change is the
guard revision's, and it meets the low-power gates of section 20.3 as
follows.

* GUARD is a host-written field of CTRL, so it sits in the register file's
  block behind ``u_register_gate`` with CTRL.EN and TABLE_LAST. Its
  register write is covered by that gate's assertion.
* ``guard_count`` and ``guard_active`` load only in the decision cycle, so
  they sit behind ``u_decision_gate``, whose enable is ``decision``.
* The coefficient gate opens on the FIFO gate's decision term, the step
  window and host access. A guard only holds back steps, so the decision
  term without the guard is a superset and stays safe.
* The u_dwell and entry gates follow ``switched``, which takes the guard.
* The lane gates keep ``guard_active`` in their enables, so the lanes run
  through every guard period, as in section 16.4.

In this level the guard's registers are therefore not on the free-running
tree of section 16.3, but behind the gates whose enables cover their
changes.

21.3 Gate-enable check
----------------------

The low-power and guard patches of the gate-enable top rewrite the same
parts of it, so this level has one merged patch (``lp_eco/gate_enable.patch``).
It keeps every check of both: the low-power gates and SRAM clock pins of
section 20.3, and the guard's lane, FIFO and output gate rules of section
16.7. Two rules take the guard. The expected lane enables include every
guard period, and a dwell that has run out switches entries only at the
decision edge after the last guard period, which sets the expected dwell
read select and the dwell and entry gates. A guard run fails unless its
situations were met. The counts of the guard runs are listed below.

===========================================  ===========  ==================
Situation                                    test=guard   test=guard_random,
                                                          seed 4
===========================================  ===========  ==================
Guard cycles                                 12,400       1,832
GUARD values used                            4            7
Guards of 15 periods run to their end        66           2
Length-1 switches at GUARD = 1               43           1
Superframe swaps in a guard                  10           0
Guards ended by CTRL.EN falling              11           6
===========================================  ===========  ==================

Two of the length-1 switches at GUARD = 1 run at TABLE_LAST = 3, the case
that fails without the guard term in the lane rule (lanes 0xFF where 0 is
expected) and in the switch term ("dwell read select 0 in phase 0,
expected 1"). Each of the two terms was removed once in a scratch copy, and
both guard runs then failed.

21.4 Island gates
-----------------

The guard's nine registers take spare sym_clk flops, which sit behind the
island gates of section 20.5. Each island that the change takes flops from
has its gate's GATE pin moved by metal from its hold flop to the enable net
of the root gate that covers the flops' changes, one island for each
enable, as listed below. The hold flops stay in their chains with their
outputs unread.

==========  ==========================  ==================  ===============
Island      Registers                   Root gate           Enable net
==========  ==========================  ==================  ===============
regs        GUARD[3:0]                  u_register_gate     the synchronized
                                                            register write
scheduler   guard_active,               u_decision_gate     ``decision``
            guard_count[3:0]
==========  ==========================  ==================  ===============

GUARD changes only on a register write, in any phase, so the scheduler
island, which opens once in eight cycles, would lose a write served in
another phase. The guard count and flag load only in the decision cycle.

The tie cell's high output would also clock the flops, but it runs each
island's whole branch in every cycle. Measured on the same layout with both
islands so tied (run record r31), standard-cell power was 13.61 mW against
13.44 mW: the 58 spare flops took 0.107 mW against 0.015 mW and the two
branches 0.076 mW against 0.003 mW, which misses the goal.

The island gates exist only in the layout, so no RTL simulation sees them.
The own island-gate check reads the final DEF, lists every island gate with
its GATE net and that net's driver, and fails unless each island that the
settings name is opened on the enable net of its root gate, no other island
is opened, and the opened gate's clock and scan enable come from the same
ports as the root gate's through buffers alone. It fails on the settings
with the two enables swapped (``tests/cases/island_enables_swapped.tcl``).
The equivalence of the netlist with its RTL and the gate-level runs of the
testbench cover the rest.

The equivalence tool cannot relate flops behind an opened island gate to the
RTL's flops behind the root gate whose enable it takes: on the final netlist
it finds no relation between the registers and ends without an answer, also
with the reset named and with its allowances for copied clock gates and for
clock gates read as enables, while the same netlist with the nine guard
flops clocked from the root gates' outputs is proved equal in 42 s. The
equivalence job therefore runs the island-gate check first, and then proves
a copy of the final netlist in which every flop of each opened island's
clock tree hangs on its root gate's clock (``scripts/island_clocks.py``).
An opened island gate with another enable, clock or scan enable than its
root gate stops the job before the proof. Sign-off's own checks compare the
unchanged final netlist with the synthesized netlist and with the RTL.

21.5 Mapping
------------

The ECO scripts of section 18.5 take the start database and the choices
below as settings, each with the base guard revision's value as its
default. The queries find the guard's taps in either revision's netlist,
whose synthesis builds some of them in another form: the decision from the
FIFO gate's ready term on an OAI cell's B1 or behind a NOR's inverted
output, the underflow event as the set term of IRQ_STATUS.UNDERFLOW's next
state, on an a21o or inverted on a nand2, and the serve term as the enable
of the response error flag.

================  ==========  ============================================
Setting           Base        Low-power revision and reason
================  ==========  ============================================
start database    the base's  the low-power revision's routed database
                  routed one
island_enables    none        regs on u_register_gate, scheduler on
                              u_decision_gate (section 21.4)
dwell_last_gate   buffer      flop: the flop drives its three loads
                              itself, 110 um from the scheduler's spares
hold_term         runs        runs. In a guard the advance is blocked, so
                              runs is the superframe switch or the running
                              decision, and the hold is runs, guard_active
                              and no pending strobe.
shut_in_spares    none        spare_regs_nor2_1_2, whose inputs the router
                              left shorted under the held wiring
================  ==========  ============================================

The spares that the change uses in release 1.8 are listed below by island
and master, 52 gates and nine flops in all, with seven buf_8 for slew and
one nor2_1 that copies the gate of the CTRL write strobe. No delay cell or
diode was needed.

==========  =====================================================  =====
Island      Spares                                                 Count
==========  =====================================================  =====
regs        4 a21o_1, 1 and2b_1, 5 buf_8, 4 mux2_1, 1 nor2_1,      21
            2 or4_1, 4 sym_clk flops
scheduler   5 a22o_1, 1 and2_1, 3 and2b_1, 2 buf_8, 2 inv_1,       32
            5 mux2_1, 1 o31a_1, 4 or2_1, 1 or3_1, 3 xnor2_1,
            5 sym_clk flops
root        8 or2_1                                                8
==========  =====================================================  =====

21.6 Results
------------

The level's figures against the low-power revision's, both of release 1.8,
are listed below (release run r34, run record r33). Power and drop rest on
the SRAMs' typical view and are estimates.

================================  ==================  ==================
Figure                            Low-power           Its guard
================================  ==================  ==================
Standard-cell power, workload     13.26 mW            13.28 mW
Clock, sequential, combinational  2.18, 2.98, 8.09    2.19, 2.99, 8.10
Idle against full load            1.70 of 29.65 mW    1.72 of 29.67 mW
                                  (5.75 %)            (5.81 %)
Setup at ss, sign-off             +0.955 ns           +0.901 ns
Hold at ff, sign-off              +0.094 ns           +0.094 ns
Static drop, block share 1.8 %    1.17 %              1.17 %
Cells added, moved, removed       \-                  0, 0, 0
Nets changed                      \-                  131 (110 routed
                                                      anew, 21 extended)
Masks changed                     \-                  mcon, met1, via,
                                                      met2, via2, met3,
                                                      via3, met4
================================  ==================  ==================

The worst setup path through the guard's cells runs from u_coef2's read
data through a guard read-back gate into the response register (+0.79 ns
at ss, own guard path report), and the worst hold path through a guard
register is +0.229 ns at ff. The clock tree, the chains and the feed points
are the low-power revision's.
