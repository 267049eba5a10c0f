.. ----------------------------------------------------------------------
.. r09-whole-signoff.rst  First whole sign-off run of the routed block
.. ----------------------------------------------------------------------

==========================================
r09 to r11: the whole sign-off runs
==========================================

``make signoff`` was run on commit ca0024e, whose build was up to date, so it
went straight to the sign-off command and the project's own checks (r09). It
took 38 minutes at 8 threads, of which DRC took 37 and LVS 18 in parallel
with the rest. Every check passed except ``record``, which failed because
``runs/signoff.csv`` did not exist yet. The lines below are from its report,
with the passed items left out::

  PASS  size         2 of 2 items passed, 7 s
          note: the design has 17183 of the 74000 cells planned
  PASS  crossings    6 of 6 items passed, 48 s
          note: listed with a reason, and not verified: other/sym_rst_n
  PASS  slack        48 of 48 items passed, 170 s
          note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8,
          sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views
          are typical only
  PASS  mutants      2 of 2 items passed, 482 s
          note: survivor 25 (all): rtl/bhp_scheduler.sv:153:
          u_scheduler.running is never reset
          note: survivor 109 (control): rtl/bhp_fifo_ctrl.sv:108:
          'write_enable || stepping' stuck at 1
  PASS  rtl          7 of 7 items passed, 522 s
          note: not a full proof: 418 of 5461 compare points rest on 20000
          random cycles (u_lane[0].accumulator_imag[10], ...)
  PASS  ir           2 of 2 items passed, 557 s
  PASS  lvs          11 of 11 items passed, 1054 s
  PASS  drc          3 of 3 items passed, 2197 s
          note: density was not checked
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sifnos_bhp
  figures: synth_cells=17193 core_area_um2=4.6071e+06 power_mw=101.31
  period_ns=12.5 setup_slack_ns=1.6867 hold_slack_ns=0.081864
  SIGNOFF FAIL sifnos_bhp (not signed off): 30 passed; failed: record

The own checks of ``make signoff`` passed on the same layout:

===================  ========  ===============================================
Check                Result    Figures
===================  ========  ===============================================
scan-flush           pass      8 chains (7 x 204 to 210 on sym_clk, 105 on
                               hclk), each flushed in exactly its length
four-state           pass      no control output unknown after both resets
idle-power           pass      idle 3.46 mW, full load 35.27 mW, 9.80 %
clock-tree-report    pass      sym_clk 3.67 ns mean insertion at ss, 0.25 ns
                               skew; root gates within 18 um of the root
power-sources        pass      385 VDD and 395 VSS feed points, as committed
check-floorplan      pass      45.98 % at 1.300:1, 8 chains, pins by side
===================  ========  ===============================================

The static drop from the assumed met5 crossings was 1.57 % on VDD and 1.30 %
on VSS, so the block's share of the 3 % limit was set at 2 %, which the
configuration now holds as a goal (commit 4c5a420). SRAM power and the drop
rest on the SRAMs' assumed 6 mW and are estimates.

The run was then repeated with ``--record`` on the same layout (r10, 39
minutes). Its figures equal r09's, the new drop goal of 2 % passed with the
locked goals, and the verdict was::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: frozen, levels, faults, record

The figures are committed in ``runs/signoff.csv`` (commit 38b6e03), against
which later runs are compared.

Finally ``make signoff`` was run from a clean checkout of commit 38b6e03 with
an empty HOME (r11). It rebuilt every stage, gave the same layout, and took
48 minutes at 8 threads. Every check passed, the figures matched the record,
and every own check passed::

  PASS  drc          3 of 3 items passed, 2638 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen, levels, faults
  scan flush PASS (4 s)
  four-state PASS (0 s)
  idle / full    9.80 %  (limit 15 %)
  clock tree report PASS (5 s)

The lock check had nothing to compare in that checkout, which lies outside
the project's usual folder. It passed in r09 and r10.

What was not checked
--------------------

* The kit's density rules, which the DRC check leaves out unless asked. The
  block has filler and decap cells, and metal fill is left to the chip.
* The inside of the SRAMs, which DRC and LVS take as the kit's black boxes.
* Timing with the SRAMs' real corners, since their views are typical only.
