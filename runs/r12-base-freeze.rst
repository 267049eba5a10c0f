.. ----------------------------------------------------------------------
.. r12-base-freeze.rst  Base revision before the guard ECO
.. ----------------------------------------------------------------------

=================================================
r12: the base revision before its database freezes
=================================================

The base revision was rebuilt before the switching guard freezes its SRAM
placement, clock tree and power grid. Three things changed: the cells that
the kit excludes, the clock root and the share of the drop. The RTL did not
change. The sign-off run of r12 (commit 2bbc21e's layout, run with
``--record``) gave SIGNOFF PASS, and the own checks passed on the same
layout.

Excluded cells
--------------

Synthesis and the layout now read the kit's list of cells that break its
rules beside some neighbours and use none of them. In r11 the synthesized
netlist held 919 of them (893 o21ai_0, 23 a21boi_0 and three others) and the
final netlist 547 (382 o21ai_0, 13 a21boi_0 and 152 buf_16, the SRAM pin
drivers and some repair buffers). The SRAM drivers are now buf_12. The
synthesized count rose by 248 cells, and the DRC deck found no marker in
either layout.

Clock root
----------

With the excluded cells barred, the mean sym_clk insertion at ss rose from
3.67 to 4.34 ns. The tree reports showed why. The tree builder reached the
root gates through its own top levels, round a branch point 300 um north-west
of the root, so the first gate saw the clock 1.1 ns after the root, and every
other branch, the SRAM clock pins included, was padded to that latest branch
(12 to 15 levels, 0.4 to 1.0 ns of padding beside the root on the SRAM
branches). A wider trunk rule was ruled out, because the trunk already runs
on met4 with the tree's rule. The root buffer now drives the root gates
alone, and a second held clkbuf_16 20 um east of it drives every ungated
sink. Two other trials were made on the r11 placement and rejected: a tree
of clkbuf and clkinv cells only (4.19 ns, slower gated subtrees) and a
clkbuf_16 as the tree's own root cell (4.09 ns, setup down to 0.96 ns).

Drop share
----------

The block's share of the 3 % drop had been set at 2 % after the drop was
measured. It is now derived from a stated chip grid (spec section 11): met5
straps of 10 um at the assumed 150 um pitch across a 6 mm core, fed at both
ends and loaded at the block's own full-load density, drop 19.9 mV (1.11 %)
down to the crossings. That leaves the block 1.89 %, held to 1.8 %. The
block measures 1.57 % on VDD, so the grid was not changed. The worst point on
both rails lies inside u_fifo0 and u_fifo1, whose supply bars are fed from
one end. Feeding them from both ends is the first change to make if the chip
grid comes out weaker than assumed.

Figures
-------

The table compares r11 with r12. Setup is at ss and hold at ff, both from
sign-off, and insertion is the mean at ss from the clock tree report.

==================================  ==========  ============  ===========
Figure                              r11         r12           Source
==================================  ==========  ============  ===========
Synthesized cells                   17,193      17,441        sign-off
Excluded cells, final netlist       547         0             netlist
Standard-cell area um2              229,740     214,417       sign-off
sym_clk insertion, ss mean          3.67 ns     3.25 ns       own report
sym_clk skew, ss                    0.25 ns     0.28 ns       own report
Setup slack                         +1.687 ns   +1.216 ns     sign-off
Hold slack                          +0.082 ns   +0.125 ns     sign-off
Drop VDD, VSS                       1.57, 1.30  1.57, 1.30 %  sign-off
Share of the drop                   2.0 %       1.8 %         spec
Idle power against full load        9.80 %      10.22 %       own check
Full-load standard-cell power       35.27 mW    33.54 mW      own check
DRC, LVS, antenna                   clean       clean         sign-off
==================================  ==========  ============  ===========

Setup fell by 0.47 ns. The worst path lies inside one lane, under one gate,
and its clock skew is the same as before. The sizing pass after global
routing upsized 4,515 cells with the old root and none with the split root,
so the data path is slower and the standard-cell area is 15,300 um2 smaller.
The slack stays 1.2 ns above zero. The drop and SRAM power rest on the
SRAMs' assumed 6 mW and are estimates, as is SRAM timing.

The sign-off lines of r12, with the passed items left out::

  PASS  size         2 of 2 items passed, 12 s
          note: the design has 17431 of the 35000 cells planned
  PASS  slack        48 of 48 items passed, 258 s
  PASS  mutants      2 of 2 items passed, 534 s
          note: survivor 25 (all): rtl/bhp_scheduler.sv:153:
          u_scheduler.running is never reset
          note: survivor 109 (control): rtl/bhp_fifo_ctrl.sv:108:
          'write_enable || stepping' stuck at 1, in the logic of
          u_fifo_ctrl.fifo_gate_enable
  PASS  ir           2 of 2 items passed, 740 s
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: frozen, levels,
  faults, record

The two survivors are those of r09. Neither changes a port, and the
testbench may not read inside the design, so the command's mutant runs
cannot catch them. The own gate-enable check (spec section 14.4) catches
both, in every run.
