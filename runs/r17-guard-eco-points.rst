.. ----------------------------------------------------------------------
.. r17-guard-eco-points.rst  Guard ECO at the scheduler's decision points
.. ----------------------------------------------------------------------

=======================================================
r17: the switching guard at the decision's own points
=======================================================

Run r13 left the guard revision 373 cells over its budget. Its three
attempts all synthesized the patched RTL and searched the new netlist's
difference from the base database automatically. No base net carried the new
step term, so the kept attempt copied the FIFO occupancy counters' adders
(64 sinks, about 300 cells) and more. The change itself lies upstream of
them: ``consume`` is ``step ? selected_lit : 0``, and beside its new field
and counter the guard revision changes only the decision terms and the lane
enables.

This fourth attempt chooses the patch points by hand in the base database.
``eco/guard_edits.tcl`` finds each tap by query from a register that
synthesis kept by name, and adds the gates, reconnections and flops one by
one. The automatic difference script was removed with it (commit c9d75b3);
its three attempts are recorded in r13.

Patch points
------------

The decision of the base netlist was read back from the registers
``ready_entry0``, ``ready_next``, ``ready_current``, ``dwell_last``,
``running``, ``at_last`` and ``sf_pending``. It has a net for every term
that the guard needs, as listed below (base net names of r12's database).

=====================================  ===========  ==============================================
Base term                              Base net     How the edit script finds it
=====================================  ===========  ==============================================
``step_possible`` (FIFO gate term)     ``_01590_``  the cell that reads all three ready registers;
                                                    its fourth input is ``decision``
Entry 0 or next entry ready            ``_01425_``  the other load of ``ready_entry0``, which also
                                                    reads ``ready_next``
Current entry ready                    ``_01426_``  the other load of ``ready_current``
``selected_ready``                     ``_01427_``  the cell that reads both of them
Switch (``take_entry0 | take_next``)   ``_01411_``  input of the inverter on the current entry's
                                                    select
Running decision without a strobe      ``_01325_``  the output of a load of ``running`` that meets
                                                    ``dwell_last`` in the advance gate
``runs``                               ``net3377``  the enable pin of the ``dwell_last`` register
``runs & !selected_ready``             ``_02400_``  the NOR among the loads of ``selected_ready``
CTRL write                             ``_18274_``  the input that the ``enable`` register's next
                                                    state and its data gate share
``!serve``                             ``_00610_``  the cell that reads the four handshake registers
=====================================  ===========  ==============================================

The points were chosen so that every new term reaches its sinks through the
base's own logic:

* ``dwell_last`` is ANDed with ``!guard_active`` ahead of its one load. The
  base logic then forms ``advance``, ``take_next``, ``walk_end`` and
  ``runs`` (with ``hold``) exactly as the patched RTL does, and the entry
  select, index, ``switched``, ``table_end`` and ``running`` follow.
* The two halves of ``selected_ready`` are blocked, entry 0 and next entry by
  ``guard_set`` and the current entry by ``guard_active`` with
  ``guard_count`` of 2 or more. These decodes come from flops, so
  ``guard_next``, which depends on the switch, stays off the step path.
  ``step``, ``consume``, the FIFO pointers and occupancy, the step window and
  the coefficient read enable follow from the base logic. ``step_possible``
  keeps the unblocked terms, as in the patched RTL.
* With ``dwell_last`` gated, a guard period counts as a dwell period, so the
  17 dwell registers' enable (``runs`` through three buffers) is ANDed with
  ``!hold``.
* ``runs & !selected_ready`` is ANDed with ``!guard_next`` for the underflow
  event.
* Each lane gate's enable is ORed with ``guard_active``.
* GUARD reads back through an AND-OR into the response registers of bits
  11:8, since the old response holds 0 there for CTRL.

The patched RTL was not restated, because these points carry its terms
exactly. The report ``eco_edits.rpt`` of the ECO stage lists every new cell
with the nets on its pins. Each query stops the script unless it finds exactly
what it expects. Started on the guard revision's own routed database, as a
wrong input, the script stopped at the query of ``selected_ready`` (``expected
one selected ready, found 0``), because the ready halves there feed the new
blocking gates.

Result
------

The ECO added 51 cells, nine of them flops, and rerouted 92 nets. Repair found
15 slew and 5 load violations on 16 new or extended nets (the four write-data
taps in the host band, the GUARD outputs, the CTRL decode and its serve term,
``guard_active``, three decrement terms and two lane enables) and added one
buffer on each. The figures of r13's kept attempt and of this one are listed
below, from the ECO reports and the flow's final reports.

===================================  ==============  ==============
Figure                               r13             r17
===================================  ==============  ==============
Cells planned, of them flops         588, 9          51, 9
Repair buffers                       84              16
Cells removed                        430             0
Cells moved or resized               0               0
Cells added or moved                 673             67
Setup at ss, flow                    +0.978 ns       +0.980 ns
Hold at ff, flow                     +0.128 ns       +0.129 ns
Decision paths at ss, worst slack    +2.48 ns        +2.95 ns
Lane and FIFO gate enables at ss     +5.34 ns        +5.45 ns
Router markers, antenna              0, 0            0, 0
===================================  ==============  ==============

The base revision's flow figures are +0.980 ns, +0.129 ns, +3.05 ns and
+5.55 ns, so the decision paths lost 0.10 ns against the base, where r13's
copy lost 0.57 ns.

The equivalence tool proves the ECO netlist equal to the patched RTL
(EQUIVALENT, exit 0), and every own check of the guard revision passed:
scan flush, four-state, gate enables, idle power, clock tree report, feed
points, frozen grid, floorplan and the frozen list.

What failed
-----------

The first layout stopped at its own check on the dwell enable, which summed
the refusals of other loads into the count of reached enable pins; the count
was fixed. The first sign-off run then failed its power and drop checks at
the netlist's flattening, because each new cell and its output net had the
same name, which Verilog does not allow. The nets were renamed with an
``_out`` suffix and the layout repeated with the same cells. The
equivalence tool had accepted the first netlist.

Sign-off
--------

Two sign-off runs of the guard revision were made on this layout, at 8
threads. The first (r17, 33 minutes) passed every check but two: the goal
check asked for the pending row of the cell budget to be removed, since
nothing failed under it any more, and the record check found the recorded
figures of r16 (673 cells). The lines below are from its report::

  FAIL  goals        8 of 9 items passed, 0 s
          fail pending/eco_cells: nothing fails under the pending row
          sifnos_bhp_eco:goals:eco_cells: remove the row
  FAIL  record       23 of 25 items passed, 0 s
          fail eco_cells: 67, recorded as 673 (within 13.5)
          fail wire_length_um: 1.6566e+06, recorded as 1.694e+06 (within 3.39e+04)

With the row removed (commit 58414c8), the second (r18 on commit 7fee751, with
``--record``, 35 minutes) gave SIGNOFF PASS::

  figures: synth_cells=17604 cell_area_um2=2.1514e+05 setup_slack_ns=1.2162
  hold_slack_ns=0.12495 eco_cells=67
  SIGNOFF PASS sifnos_bhp_eco: 31 passed; not applicable: levels, faults,
  record

Its frozen check allowed the nine flops on the clock leaves and found no
other change of placement, clock tree, pins, pin order or outline. The drop
was 1.57 % on VDD (28.2 mV, an estimate on the SRAMs' assumed power), the
mean sym_clk arrival at ss 3.14 ns with 0.29 ns of skew, and mutants 29 of 30
and 18 of 20 in control logic, with the survivors of r16 (``running`` never
reset, and two in the logic of ``guard_active``, spec section 16.7). The
mutants run on the RTL, which this ECO did not change.
Setup and hold at sign-off moved from r16's +1.214 ns and +0.124 ns to
+1.216 ns and +0.125 ns, those of the base revision.

Release run
-----------

Run r19 was ``make release`` from a clean checkout of commit 25afb9e, with
an empty HOME: both revisions rebuilt to GDS with their views, shift-mode
timing models included, the sign-off command with its release bars on each,
side by side at 6 threads a revision (33 minutes), and every own check. The
lines below are from its reports::

  SIGNOFF PASS sifnos_bhp: 30 passed; not applicable: lock, frozen,
  levels, faults
  figures: synth_cells=17604 cell_area_um2=2.1514e+05 setup_slack_ns=1.2162
  hold_slack_ns=0.12495 eco_cells=67
  SIGNOFF PASS sifnos_bhp_eco: 31 passed; not applicable: lock, levels,
  faults

The base revision's routed DEF is byte for byte that of r16 and of the
working build, and the guard revision's that of r17. The own checks of both
passed: scan flush, four-state, gate enables, idle power (10.22 % and
10.35 %), clock tree report, feed points, floorplan, the guard revision's
grid, frozen list and equivalence job (EQUIVALENT), and the view checks of
both, with 16 arcs a mode and corner.

Not checked
-----------

No other choice of patch points was laid out. The new cells are placed at
the median of the cells that share their nets, which was not tuned: the
GUARD flops sit between the host band and the scheduler, and the 16 repair
buffers on their long nets might be fewer with other places.
