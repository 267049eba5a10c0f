.. ----------------------------------------------------------------------
.. r07-idle-power.rst  Idle power against full load
.. ----------------------------------------------------------------------

================================
r07, r08: idle power, 20% to 10%
================================

The project's idle-power script simulates the workload run on the final
netlist, extracts the layout with the nominal rules and computes
standard-cell power at tt_025C_1v80 for the run's full-load window (all eight
slots lit) and its idle window (lit mask 0, no input). The first routed
layout gave 19.99% against the limit of 15% (r07, made on the RTL of commit
149c95e with the layout scripts as they stood before commit ca0024e)::

  full   34.11 mW
  idle    6.82 mW   clock tree 2.60, flops 1.96, logic 2.26
  idle / full  19.99 %  (limit 15 %)

Cause
-----

Three causes were found in the idle window's activity:

* 431 sym_clk flops sat on the ungated tree, among them the whole FIFO
  control (185 flops). The specified FIFO-control gate at the root had not
  been built.
* The link register loaded ``sym_data`` in every cycle. The testbench drives
  random data with ``sym_valid`` low, so the register and the FIFO SRAMs'
  write-data drivers toggled. Without that noise the ratio was still 17.58%.
* The SRAM read addresses followed the period counter with the chip selects
  off, so the strong address drivers switched in every cycle.

Fix
---

Commit a1c3b00 adds u_fifo_gate at the root, opened for a pending write, a
step window, or a decision cycle that may start a step, with an assertion
that no gated register would have changed while it is closed. The link
register loads only on a transfer, the read columns are masked by the step
window, and the dwell prefetch reads once a switch instead of once a period.
248 flops stay on the ungated tree. The bench passed unchanged.

=====================  ========  ========
Figure                 r07       r08
=====================  ========  ========
Full load, cells mW    34.11     35.27
Idle, cells mW         6.82      3.46
Ratio                  19.99 %   9.80 %
=====================  ========  ========

r08 is the layout of commit ca0024e. The SRAMs' power (30.4 mW in each
window) is left out of the ratio and is an estimate, because their views are
typical only. A mutant that holds the FIFO gate's enable at 1 changes no port,
so no bench can catch it, and it stays a listed survivor.
