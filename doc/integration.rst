.. ----------------------------------------------------------------------
.. integration.rst  Integration notes for the modulator chip
.. ----------------------------------------------------------------------

=============================================
Sifnos-BHP precoder: integration notes
=============================================

1 Revisions
===========

``sifnos_bhp`` is delivered in two revisions at 80 MHz and a speed grade at
100 MHz, with the same outline, pins, supplies and port budgets, in a
compact derivative at 80 MHz with a smaller outline, and in a low-power
revision at 80 MHz with the base's outline and pins, which has a guard
revision of its own. They are listed below.

=========  =============================  ========================================
Revision   Build folder and views         Difference
=========  =============================  ========================================
Base       ``build/sifnos_bhp``           CTRL[11:8] reserved, reads 0
Guard      ``build/sifnos_bhp_eco``       switching guard of GUARD vector periods
                                          (CTRL[11:8]) at each dwell switch
Grade      ``build/sifnos_bhp_100``       the base function with sym_clk at
                                          10.0 ns (section 9)
Compact    ``build/sifnos_bhp_compact``   the base function in a die of 3.796 mm2
                                          (section 11)
Low-power  ``build/sifnos_bhp_lp``        the base function with 19 % less
                                          standard-cell power (section 12)
Low-power  ``build/sifnos_bhp_lp_eco``    the guard function on the low-power
guard                                     revision's layout, changed in metal
                                          alone (section 13)
=========  =============================  ========================================

The guard revision is the base revision changed by one functional ECO on its
routed database. From release 1.4 that ECO changes the interconnect alone:
the guard takes spare cells that the base already holds, so every cell,
the SRAMs, the clock tree, the power grid, the pins and the outline are those
of the base, and only the masks from mcon upward differ (section 10). At
GUARD = 0 the guard revision behaves exactly as the base at every functional
port in functional mode. The base revision is the one to build in until the
payload operator has approved the beam-switching time. After that the guard
revision is taken as a metal change, and the host programs GUARD (block
interface, section 8). Both revisions have the same scan chains, so one test
program fits both. The guard's registers shift in the places that the spare
flops hold in the chains.

2 Outline and pins
==================

The die is 2,467.90 x 1,904.00 um (4.699 mm2), with the core 10.12 um in
from the east and west edges and 10.88 um from the south and north edges.
The pins are listed below by edge. No pin is on the north edge. The LEF
abstract gives each pin's shape. The pins have kept their places since
release 1.3, because every layout copies them from the block's pin file.

=====  ======  =====  ============================================================
Edge   Layer   Pins   Ports
=====  ======  =====  ============================================================
West   met3    30     sym_valid, sym_ready, sym_data
East   met3    201    vec_data, vec_lit, vec_strobe, toward the pulse shaper
South  met2    111    sf_strobe, AHB-Lite, irq, sym_clk, hclk, both resets, scan
=====  ======  =====  ============================================================

``sym_clk`` and ``sf_strobe`` sit at x = 1,323 um, in the gap east of
u_coef0, and the AHB-Lite pins under the host band's front end. The block
uses met1 to met4 and leaves met5 to the chip. The LEF abstract blocks met1
to met4 over the whole outline, so the chip must route over the block on met5
only.

3 Supplies
==========

The block has one supply pair, VDD and VSS at 1.80 V. Its pins are the met4
straps, pairs of 1.6 um straps at a pitch of 44.16 um running north and
south across the core and stopping at the SRAM edges. The chip grid's met5
straps are assumed to run east and west at a pitch of 150 um, the first
75 um above the die's south edge, and to connect to every met4 strap that
they cross (385 points on VDD and 395 on VSS, listed in the sign-off
configuration's feed points). A chip grid with other crossings needs the
list to be made again and the drop to be signed off again.

The specification's static drop of 3 % per rail is shared between the chip
and the block. The chip grid assumed in spec section 11 (10 um met5 straps at
the 150 um pitch across a 6 mm core, fed at both ends) drops 1.11 % down to
the crossings, so the block is held to 1.8 % from the crossings to its
cells. The drops measured by sign-off are listed below. They rest on the
SRAMs' assumed 6 mW each, so they are estimates.

=========  =================  ==================  =======================
Revision   VDD                VSS                 Run
=========  =================  ==================  =======================
Base       1.57 % (28.3 mV)   1.30 % (23.3 mV)    r34
Guard      1.57 % (28.3 mV)   1.30 % (23.3 mV)    r34
=========  =================  ==================  =======================

At full load the standard cells draw 34.9 mW at the typical corner (r34) and
the nine SRAMs are assumed to draw 54 mW, 49.4 mA in all. In the idle state
of the specification the standard cells draw 10.38 % of their full-load power
in the base revision and 10.40 % in the guard revision at GUARD = 0 (run r34,
with the power windows run in two states).

4 Clocks and resets
===================

Both clocks enter on the south edge and are asynchronous to each other. The
port budgets are taken at the mean arrival of each tree, so the chip must
bring each clock to the block's pin earlier than to its own flops by the
insertion delay listed below. The figures are sign-off's mean arrivals at
the base revision's registers (r34). The guard revision's tree is the base's,
with nine more flops on its leaves, and sign-off read its mean arrival of
sym_clk at ss as 2.81 ns (r34).

=========  =======  ==============  ==============  ==============  ===========
Clock      Period   ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95    Skew (ss)
=========  =======  ==============  ==============  ==============  ===========
sym_clk    12.5 ns  2.80 ns         1.55 ns         1.04 ns         0.29 ns
hclk       20.0 ns  1.00 ns         0.56 ns         0.38 ns         under 0.1 ns
=========  =======  ==============  ==============  ==============  ===========

``sym_rst_n`` is asserted asynchronously and released inside the block
through a two-flop synchronizer, so it may come from any clock and needs no
timing at the chip beyond the 12.5 ns maximum delay of the constraints. The
sym_clk domain leaves reset at the second sym_clk edge after the pin rises.
``hresetn`` is asserted asynchronously and must be released synchronously to
hclk by the AHB system, as AHB-Lite requires, because the front end takes it
directly and times its release as an AHB input (9.0 ns). Either reset may be
asserted alone, for any length of time. The testbench uses pulses of one
clock cycle, and sign-off times the recovery and removal of both.

5 Port budgets and constraints
==============================

The functional port budgets are listed below. Each port is assumed to be
driven by a sky130_fd_sc_hd__buf_2 and loaded with 35 fF.

==============================  =======  =========  ===========
Ports                           Clock    Direction  External
==============================  =======  =========  ===========
sym_valid, sym_data             sym_clk  in         5.0 ns
sym_ready                       sym_clk  out        5.0 ns
sf_strobe                       sym_clk  in         6.5 ns
vec_data, vec_lit, vec_strobe   sym_clk  out        5.6 ns
AHB-Lite inputs, hresetn        hclk     in         9.0 ns
hrdata, hreadyout, hresp, irq   hclk     out        9.0 ns
scan ports                      both     in, out    40 % of the period
==============================  =======  =========  ===========

Setup uncertainty is 0.4 ns on sym_clk and 0.6 ns on hclk, hold uncertainty
0.05 ns on both, with 5 % on-chip variation on cells and wires and 10 % on the
SRAMs. The block's constraints, by mode, are ``constraints/sifnos_bhp_func.sdc``
and ``constraints/sifnos_bhp_shift.sdc``. They take the port arrivals from
the built clock tree through a helper of the sign-off installation. The
hand-off views therefore hold stand-alone constraints for each mode and
corner, with the arrivals written out as numbers. On the same database they
give the same worst slack in every path group as the sign-off constraints.
On output paths they are up to 0.23 ns more pessimistic at ss (0.09 ns at
ff), because a number cannot carry the clock pessimism credit that the
reference pin earns.

The Liberty models are written for both modes, one corner a session, from
the constraints without their driving cells. The shift-mode models hold
``scan_en`` and ``scan_mode`` at 1, as the shift constraints do, and are
loaded by the chip in its shift mode in place of the functional ones. Their
library names carry the mode (``sifnos_bhp_shift_ss_100C_1v60``), so the
chip's library sets can tell them from the functional ones. The setup
and hold arcs of every model hold the block's 5 % derates. The
clock-to-output arcs hold none, so the chip must derate the block's instance
as it derates its own cells.

Each model is compared with flat timing of the routed block in the same mode
and corner, at the four ports below. Setup and hold must agree within 2 ps,
and the output arcs within 1 % and 2 ps.

======  ==================================================
Mode    Ports compared
======  ==================================================
func    sym_data[0], hwdata[0], vec_strobe, hrdata[0]
shift   scan_in[0], scan_in[7], scan_out[0], scan_out[7]
======  ==================================================

The results of run r19 are listed below. They are the same to 0.1 ps for both
revisions. Each corner and mode has 16 arcs, setup and hold at the two inputs
and the late and early delay at the two outputs, each for both edges. Setup
and hold agreed within 0.1 ps everywhere, and every output arc of the models
is faster than flat timing. The last column gives the largest share of its
limit that any one arc takes.

======  ============  ============  ==============
Mode    Corner        Worst output  Share of limit
======  ============  ============  ==============
func    ss_100C_1v60  19.5 ps       91 %
func    tt_025C_1v80  10.8 ps       88 %
func    ff_n40C_1v95  7.3 ps        83 %
shift   ss_100C_1v60  14.0 ps       70 %
shift   tt_025C_1v80  8.0 ps        68 %
shift   ff_n40C_1v95  5.4 ps        64 %
======  ============  ============  ==============

6 Scan
======

Every flop is a mux-D scan flop. The chains are stitched by clock domain and
by location, at most 300 flops a chain, so a chain needs no lockup latch.
``scan_en`` selects shift, opens the clock gates through their test enable
and must be held at 0 in operation. ``scan_mode`` bypasses the sym_clk
reset synchronizer and must be 1 in shift and 0 in operation. Shift runs at
20 MHz on both clocks. The chains of release 1.8, the same in both
revisions, are listed below.

=========  =======  =====================  =====  ==============
Chain      Clock    Ports                  Flops  Of them spares
=========  =======  =====================  =====  ==============
0          sym_clk  scan_in/scan_out[0]    215    5
1          sym_clk  scan_in/scan_out[1]    239    29
2          sym_clk  scan_in/scan_out[2]    218    8
3          sym_clk  scan_in/scan_out[3]    214    4
4          sym_clk  scan_in/scan_out[4]    210    0
5          sym_clk  scan_in/scan_out[5]    218    8
6          sym_clk  scan_in/scan_out[6]    204    0
7          hclk     scan_in/scan_out[7]    109    4
=========  =======  =====================  =====  ==============

Each spare flop sits in the chain of the stripe in which it lies, after its
nearest functional flop, so each chain keeps its ends, and the scan pins
are those of release 1.3. In the guard revision nine of the spare flops hold GUARD,
``guard_active`` and ``guard_count``. The chain report of the base build
folder (``reports/scan_chains.rpt``) gives the order of every chain.

7 Memories
==========

The nine SRAMs are the kit's 1RW+1R macros, fed from the block's grid. Their
timing view is typical only (TT, 1.8 V, 25 C), derated by 10 % at every
corner, and their power is assumed at 6 mW each. Every figure that rests on
them is an estimate: the SRAM paths' slack, the drop and the SRAM share of
power. Their contents are not tested by scan.

8 Hand-off views
================

``make views`` writes the views of the base revision and ``make eco-views``
those of the guard revision into the ``handoff`` folder of each build
folder. They are listed below.

==========================================  ==========================================
File                                        Contents
==========================================  ==========================================
``sifnos_bhp.gds``                          layout, cells and SRAMs merged
``sifnos_bhp.lef``                          abstract: outline, pins, met4 supply
                                            straps, met1 to met4 blocked
``sifnos_bhp.v``, ``sifnos_bhp.pg.v``       netlist without and with supply pins
``sifnos_bhp_CORNER.spef``                  parasitics at ss (max RC), tt, ff (min RC)
``sifnos_bhp_CORNER.lib``                   functional timing model at ss_100C_1v60,
                                            tt_025C_1v80 and ff_n40C_1v95
``sifnos_bhp_shift_CORNER.lib``             shift-mode timing model at the same
                                            corners
``sifnos_bhp_MODE_CORNER.sdc``              stand-alone constraints, func and shift
==========================================  ==========================================

``make check-views`` and ``make check-eco-views`` hold the LEF to the GDS
(outline, and every pin's name, layer and side), the models' arcs of both
modes to flat timing (section 5), and the stand-alone constraints to the
sign-off constraints.

9 Speed grade at 100 MHz
========================

The grade ``sifnos_bhp_100`` runs sym_clk at 10.0 ns with the base
revision's function, cycle for cycle, for modulators that run each beam at
12.5 Mbaud. Its top module is ``sifnos_bhp``, with the base revision's
outline, pins, port order, supplies, hclk and port budgets in ns, so a chip
takes either block in the same place. The differences are listed below,
with the figures of the release run r34.

=========================  ==================================================
Item                       Grade
=========================  ==================================================
Build folder and views     ``build/sifnos_bhp_100``, ``make grade-views``
Constraints                ``constraints/sifnos_bhp_100_func.sdc`` and
                           ``_shift.sdc``: sym_clk 10.0 ns, crossings and
                           ``sym_rst_n`` bounded to 10.0 ns
Setup and hold             +0.75 ns at ss, +0.14 ns at ff (sign-off)
sym_clk insertion delay    2.84 ns at ss, 1.05 ns at ff (own clock tree
                           report), skew 0.25 ns at ss (sign-off)
hclk insertion delay       1.18 ns at ss, 0.44 ns at ff
Static drop                0.89 % VDD, 0.87 % VSS against a block share of
                           1.45 % (estimates)
Full-load and idle power   51.9 mW and 4.06 mW of standard cells at tt
                           (7.82 %)
Scan chains                271 flops in chains 0 to 5, 270 in chain 6 and
                           111 in chain 7
=========================  ==================================================

The block's share of the drop is smaller than the 80 MHz revisions' 1.8 %,
because the chip grid carries more current at the grade's full-load power
(specification, section 17.6). A chip that places the grade must assume
that power in its own grid. Every SRAM of the grade is fed at both ends of
its bars, so the grade's supply wiring beside the SRAMs differs from the base
revision's, while the met4 straps and the feed points of the chip grid are
the same.

The grade has no spare cells. Its layout is that of release 1.8, which
``make signoff`` holds to by the digest of its DEF, so a late change of the
grade needs a full mask set. The scan chains are longer than the base
revision's, so test programs differ. The stand-alone constraints of the grade are up to 0.14 ns more
pessimistic than the sign-off constraints on output paths at ss (0.04 ns at
ff). The timing models agree with flat timing at all 16 arcs of each mode
and corner, setup and hold within 0.1 ps and outputs within 53 % of the
1 % + 2 ps tolerance (``make grade-check-views``, run r21). The release
run r34 checked the views of release 1.8 in the same way.

10 Spare cells and metal changes
================================

The base revision holds 390 spare cells in nine islands, for a later change
of its function on metal alone (specification, section 18). Logic spares
have their inputs tied low through tie cells and their outputs open. Spare
flops (sdfrtp) are sinks of the ungated tree of their domain, on that
domain's local reset, with the data input tied low, and they sit in the scan
chains. The islands are listed below with their anchors in die coordinates
and their spares before and after the guard revision.

=========  ==================  ======  ==========  =========
Island     Anchor (um)         Spares  Guard uses  Left
=========  ==================  ======  ==========  =========
scheduler  1,228.7, 922.1      91      32          59
fifo       1,214.4, 845.9      30      1           29
root       1,323.0, 1,017.3    46      8           38
regs       1,241.5, 745.3      69      22          47
host       1,434.7, 62.6       34      0           34
lanes01    1,576.4, 737.1      30      0           30
lanes23    2,122.0, 750.7      30      0           30
lanes45    1,748.0, 1,267.5    30      0           30
lanes67    2,171.2, 1,229.4    30      0           30
=========  ==================  ======  ==========  =========

The guard revision uses 63 spares: 45 gates (or2_1 x11, mux2_1 x9, a22o_1
x5, and2b_1 x5, a21o_1 x4, xnor2_1 x3, and2_1 x2, inv_1 x2, or4_1 x2, and
one each of o31a_1 and or3_1), nine buf_8 for slew and nine sym_clk flops.
One and2_1 copies the gate that drives the CTRL write strobe, so that the
strobe keeps its old load.
The ECO's mapping report (``reports/eco_mapping.rpt`` of the guard build
folder) names each spare. A later change of the same size still finds at
least as many spares of each of these masters in the regs, scheduler and
root islands, and the other islands keep their basic stock of two-input
gates, inverters, multiplexers, AOI21 and OAI21, a strong buffer, two delay
cells, two diodes and four sym_clk flops, with four hclk flops in the host
island. No delay cell or diode was used.

The guard revision changes the masks listed below, from an XOR of the two
GDS files by layer. No layer up to li1 changes, so the base's front-end
masks serve both revisions.

=======================  =================================================
Layers                   Change
=======================  =================================================
mcon, met1, via, met2,   the guard's wiring between the spares and their
via2, met3               taps
via3, met4               nets that the guard changes, where they leave or
                         join met4 (144.4 um2 of met4 in the XOR)
via4, met5, li1 and      none
below
=======================  =================================================

11 Compact derivative
=====================

The derivative ``sifnos_bhp_compact`` is the base revision's RTL, function,
constraints, port budgets and supplies in a die of 2,457.32 x 1,544.96 um
(3.796 mm2), for chips with less room beside the modulator. Its top module
is ``sifnos_bhp``, and it is built with ``make compact-final`` and
``make compact-views``. The pins keep the base's edges, layers and port
order. Their positions were derived for release 1.5, as listed below, and
every later layout copies them.

=====  ======  =====  ============================================================
Edge   Layer   Pins   Placement
=====  ======  =====  ============================================================
West   met3    30     over the lane band, beside bhp_input
East   met3    201    over the lane band
South  met2    111    sym_clk at x = 1,323.19 um below the clock gap, sf_strobe
                      and sym_rst_n west of it, AHB-Lite, hclk and irq from
                      x = 1,333 to 1,490 um, scan pins below the chains' ends of
                      release 1.5
=====  ======  =====  ============================================================

The host band of the base is folded into the lane band, and the AHB front
end sits in a 63 um channel below the south macro row, beside its pins
(specification, section 19). The grid has the base's met4 straps and pitch,
and every SRAM is fed at both ends of its bars, so the feed points of the
assumed chip grid are 212 on VDD and 222 on VSS
(``signoff/sifnos_bhp_compact.power.toml``). The block's share of the drop
is 1.6 % (specification, section 19.5), and a chip that places the
derivative must allow for its higher current density of 12.9 mA/mm2 at full
load. The figures of the release run r34 are listed below.

=========================  ==================================================
Item                       Derivative
=========================  ==================================================
Setup and hold             +1.77 ns at ss, +0.10 ns at ff (sign-off)
sym_clk insertion delay    3.52 ns at ss, 1.30 ns at ff (own clock tree
                           report), skew 0.16 ns at ss (sign-off)
hclk insertion delay       0.95 ns at ss, 0.36 ns at ff
Static drop                0.84 % VDD, 0.79 % VSS against a block share of
                           1.6 % (estimates)
Full-load and idle power   33.9 mW and 3.98 mW of standard cells at tt
                           (11.74 %)
Scan chains                217 flops in chains 0 to 5, 216 in chain 6 and
                           109 in chain 7
=========================  ==================================================

The spare islands hold the base's 390 spares and 94 tie cells, by island
and master as in section 10, with the anchors below. The host island
follows the AHB front end into the south channel.

=========  ==================  ======
Island     Anchor (um)         Spares
=========  ==================  ======
scheduler  1,030.4, 726.2       91
fifo       1,002.3, 669.1      30
root       1,323.0, 769.8      46
regs       1,138.0, 538.6      69
host       1,321.6, 32.6       34
lanes01    1,525.4, 622.9      30
lanes23    2,138.5, 609.3      30
lanes45    1,658.8, 919.4      30
lanes67    2,153.7, 938.4      30
=========  ==================  ======

The hand-off views of the derivative were checked as the others' were
(``make compact-check-views``): the LEF abstract matches the GDS, the timing
models agree with flat timing at all 16 arcs of each mode and corner within
79 % of the tolerance, and the stand-alone constraints are at most 0.14 ns
more pessimistic than the sign-off constraints.

The chains are stitched with the spare flops in them, so the derivative's
test program differs from the base's. Its guard revision is not delivered,
and its spares wait for it or another late change.

12 Low-power revision
=====================

The low-power revision ``sifnos_bhp_lp`` is the base revision's function,
cycle for cycle, with about 19 % less standard-cell power (specification,
section 20). Its top module is ``sifnos_bhp``, and it is built with
``make lp-final`` and ``make lp-views``. The outline, the pins, the supplies,
the grid and its feed points, the port budgets and the routing layers are
the base's, and its DEF's PINS section equals the base's digest, so the
chip's routing to the block stays as it is. Its power against the base's at
tt on the workload run (sign-off power check, release run r34) is listed
below. SRAM power rests on the typical view and is an estimate.

==========================  ==============  ==============
Power                       Base            Low-power
==========================  ==============  ==============
Standard cells              16.34 mW        13.26 mW
Clock                       3.12 mW         2.18 mW
Sequential                  3.57 mW         2.98 mW
Combinational               9.65 mW         8.09 mW
SRAMs, estimate             84.52 mW        65.60 mW
Idle, standard cells        3.63 mW         1.70 mW
==========================  ==============  ==============

The new clock gates stand at the root beside the base's: one for the six
coefficient SRAMs, one for u_dwell, one each for the register file's
host-written fields and its response register, and two in the scheduler.
The FIFO SRAMs take the FIFO gate's clock. The clock trees are built with
other cells, so the insertion delays differ from the base's, as listed
below (own clock tree report, mean over the flops). A chip that takes this
revision in place of the base must bring each clock that much earlier to the
pin, or take the difference out of the port budgets' margins.

=========  ============  ============  ============  ============
Clock      Base, ss      Low-power,    Base, ff      Low-power,
                         ss                          ff
=========  ============  ============  ============  ============
sym_clk    2.89 ns       3.44 ns       1.06 ns       1.26 ns
hclk       1.04 ns       1.23 ns       0.39 ns       0.46 ns
=========  ============  ============  ============  ============

The sym_clk spare flops of each island stand behind a gate of their own,
closed but in shift. A metal-only change that uses one must also move that
island gate's enable from its hold flop to the enable net of the root gate
whose term covers every change of the flops taken from the island, as the
guard revision of section 13 does. The tie cell's high output beside the
gate serves only for flops that change in every cycle, because it runs the
island's branch in every cycle (specification, sections 20.5 and 21.4). The
chains hold 217, 243, 221, 214, 210, 218 and 204 flops on sym_clk and 109
on hclk, with the island gates' hold flops in them, so the revision's test
program differs from the base's.

13 Guard revision of the low-power revision
===========================================

The guard revision of the low-power revision, ``sifnos_bhp_lp_eco``, is to
the low-power revision what the guard revision is to the base: the guard
function of section 1, taken as a change of the low-power revision's
interconnect alone once the payload operator has approved the beam-switching
time (specification, section 21). It is built with ``make lp-eco-final`` and
``make lp-eco-views`` from the low-power revision's routed database, whose
DEF digest ``make signoff`` checks. Every cell, the SRAMs, the clock tree,
the grid and its feed points, the pins, the outline and the chains are the
low-power revision's, and every net that the guard does not change keeps
its wiring. Its power against the low-power revision's at tt on each
revision's workload run (sign-off power check, release run r34) is listed
below. SRAM power rests on the typical view and is an estimate.

==========================  ==============  ==============
Power                       Low-power       Low-power
                                            guard
==========================  ==============  ==============
Standard cells              13.26 mW        13.28 mW
Clock                       2.18 mW         2.19 mW
Sequential                  2.98 mW         2.99 mW
Combinational               8.09 mW         8.10 mW
SRAMs, estimate             65.60 mW        65.60 mW
Idle, standard cells        1.70 mW         1.72 mW
==========================  ==============  ==============

The guard takes nine spare sym_clk flops from two islands whose gates were
closed, and opens each gate on the enable net of a root gate, as listed
below. The hold flops stay in their chains, unread.

=====================  ================  =================================
Island gate            Flops taken       GATE moved to the enable of
=====================  ================  =================================
island_gate_regs       GUARD[3:0]        u_register_gate (the synchronized
                                         register write)
island_gate_scheduler  guard_active,     u_decision_gate (``decision``)
                       guard_count[3:0]
=====================  ================  =================================

The spares that the guard uses are listed below by island. The other six
islands keep all their spares. The ECO's mapping report
(``reports/eco_mapping.rpt`` of the build folder) names each spare.

==========  =====================================================  ====  ====
Island      Spares used                                            Used  Left
==========  =====================================================  ====  ====
scheduler   5 a22o_1, 1 and2_1, 3 and2b_1, 2 buf_8, 2 inv_1,       32    59
            5 mux2_1, 1 o31a_1, 4 or2_1, 1 or3_1, 3 xnor2_1,
            5 sym_clk flops
regs        4 a21o_1, 1 and2b_1, 5 buf_8, 4 mux2_1, 1 nor2_1,      21    48
            2 or4_1, 4 sym_clk flops
root        8 or2_1                                                8     38
==========  =====================================================  ====  ====

The masks that change are listed below, from an XOR of the two GDS files by
layer. No layer up to li1 changes, so the low-power revision's front-end
masks serve both.

=======================  =================================================
Layers                   XOR area, um2
=======================  =================================================
mcon                     8.0
met1, via                300.3, 13.0
met2, via2               974.3, 16.2
met3, via3               704.5, 0.7
met4                     165.1: nets that the guard changes, where they
                         leave or join met4
via4, met5, li1 and      none
below
=======================  =================================================

Setup at ss is +0.90 ns and hold at ff +0.09 ns (sign-off). The worst path
through the guard's cells runs from u_coef2's read data through a read-back
gate into the response register (+0.79 ns at ss, own guard path report).
The nor2_1 in the regs island copies the gate that drives the CTRL write
strobe, so that the strobe keeps its old load. The insertion delays are the low-power
revision's (section 12). The hand-off views were checked as the others'
were (``make lp-check-eco-views``).

14 Not checked
==============

The items below were not checked by the block, and are left to the chip or
stand as estimates.

* Metal density: the DRC deck was run without its density rules, and metal
  fill is left to the chip.
* The SRAMs' insides, and their timing beyond the typical view.
* Antenna effects of chip wires that end on the block's pins.
* The drop with the chip's real grid, and dynamic drop.
* Scan test of the SRAMs, and at-speed test.
* A lane count other than eight (spec section 1.4).
