.. ----------------------------------------------------------------------
.. r03-placement-channels.rst  Placement congestion in the macro gaps
.. ----------------------------------------------------------------------

==============================================
r03 to r05: placement and the macro channels
==============================================

The floorplan as first specified (60 um between macros, rows 40 um inside the west
edge) was built from the first netlist at 45.95% utilization and 1.299:1.
Timing after placement was met, but the global route estimate overflowed by
514 tracks (r03), nearly all in the gap between u_coef0 and u_coef1.

Cause
-----

The route guides showed 168 nets in that gap against about 125 tracks. Of
them, 95 are host read data into u_regs in the host band (u_dwell, the north
row's port 0 and the FIFO levels), 45 are host write data going north, and
about 30 are scheduler and FIFO-control signals. The gap is the only short
way from the host band to the lane band and the north row, so moving the host
pins or fencing the host logic only moved the overflow (7 to 926 tracks).

Fix
---

The changes below were made in order, each for the reason given.

==============================================================  ========  =========
Change                                                          Overflow  Setup WNS
==============================================================  ========  =========
Gap u_coef0/u_coef1 (and u_coef3/u_coef4) widened to 100 um     85        +0.74
Global-route reserve on met4 lowered to 0.10 (no cell pins)     21        +0.74
Placement density 0.50                                          11        +0.38
Reserve on met3 lowered to 0.10                                 6         +0.38
Scan pins follow their chains, legalize, repair, legalize       3 to 8    +0.59
Placement density 0.40                                          2         +0.70
With SRAM address drivers, newer netlist (r04)                  3         +0.455
==============================================================  ========  =========

The 100 um gap leaves 64 um at the east end of the rows instead of the
first estimate of 234 um, because the smaller netlist shrank the core as well. The density and
reserve steps are near the point of tuning, so no further step was taken at
placement.

Result
------

r05 is the CI build of commit 40d39c7 from a clean checkout: 23,366 cells
with 34,105 taps, 1,568 scan flops in 8 chains, 148 SRAM address drivers,
45.97% utilization at 1.300:1, setup +0.679 ns, hold -0.062 ns with ideal
clocks, and 5 tracks of global-route overflow (3 on met1, 1 on met2, 1 on met3). The
placed netlist is proved equal to the RTL with scan_en held at 0.

Open
----

* The overflow is not zero. The remaining single tracks sit at u_dwell's
  south-east corner and on one strap column. Detailed routing is the judge.
* A host read multiplexer for the north row placed north of the lane band
  would take about 64 nets out of the gap and let it return toward 60 um.
  It is an RTL change and was not made.
* Hold with ideal clocks is repaired after the clock tree.

The placement picture of r05 showed the macros and straps but no cells, and
is no longer kept. The unit and density pictures of the final layout
(``final.png`` and ``final_density.png`` in this folder, run r12) show the
cells by unit.
