.. ----------------------------------------------------------------------
.. runs.rst  Table of the runs that decided something
.. ----------------------------------------------------------------------

=================
Sifnos-BHP runs
=================

Each row below is one flow run that decided something, with its record. The
commit is the one the run was made from. A commit in parentheses is the first
commit that holds the files of a run made before they were committed, and the
record says what differed. Setup slack is at ss_100C_1v60 with 5% OCV and
0.4 ns uncertainty. Placement rows use placement parasitics and ideal clocks
and give hold at ss. The routed and sign-off rows use extracted parasitics and give
hold at ff_n40C_1v95. The DRC column counts router markers on the routed row
and the DRC deck's markers on sign-off rows. The idle-power rows
give their ratio in the record (r07 19.99%, r08 9.80%, r12 10.22%, r21
7.67%, r24 10.02% base and 8.04% grade, r25 10.90% base and 10.93% guard, r27 10.84% compact, r29 6.06% low-power, r31 6.12% low-power guard, r33 and r34 10.38% base, 10.40% guard,
7.82% grade, 11.74% compact, 5.75% low-power and 5.81% low-power guard).
Grade rows are timed at 10 ns. The low-power rows (LP) give the standard-cell
power in their record.
Area is standard-cell area with taps, SRAMs excluded.

=====  =========  ================  ========  =======  ========  ========  =====  =========  ======================================
Run    Commit     Stage             WNS (ns)  TNS      Hold      Overflow  DRC    Area um2   Record
=====  =========  ================  ========  =======  ========  ========  =====  =========  ======================================
r01    (ece7f21)  synthesis         +1.41     0        \-        \-        \-     159,801    `r01-first-synthesis.rst`_
r02    40d39c7    synthesis         +1.27     0        \-        \-        \-     161,081    `r01-first-synthesis.rst`_
r03    (16193ba)  placement         \-        \-       \-        514       \-     \-         `r03-placement-channels.rst`_
r04    (16193ba)  placement         +0.455    0        -0.447    3         \-     205,912    `r03-placement-channels.rst`_
r05    40d39c7    placement         +0.679    0        -0.062    5         \-     213,577    `r03-placement-channels.rst`_
r06    ca0024e    routed            +1.526    0        +0.085    0         0      229,740    `r06-clock-tree-and-route.rst`_
r07    (149c95e)  idle power        \-        \-       \-        \-        \-     \-         `r07-idle-power.rst`_
r08    ca0024e    idle power        \-        \-       \-        \-        \-     \-         `r07-idle-power.rst`_
r09    ca0024e    sign-off          +1.687    0        +0.082    \-        0      229,740    `r09-whole-signoff.rst`_
r10    ca0024e    sign-off          +1.687    0        +0.082    \-        0      229,740    `r09-whole-signoff.rst`_
r11    38b6e03    sign-off          +1.687    0        +0.082    \-        0      229,740    `r09-whole-signoff.rst`_
r12    2bbc21e    sign-off          +1.216    0        +0.125    \-        0      214,417    `r12-base-freeze.rst`_
r13    f90c6a7    ECO routed        +0.777    0        +0.127    0         0      \-         `r13-guard-eco.rst`_
r14    f90c6a7    ECO sign-off      +0.826    0        +0.100    \-        0      229,043    `r13-guard-eco.rst`_
r15    b03ab17    release base      +1.216    0        +0.125    \-        0      214,417    `r13-guard-eco.rst`_
r15    b03ab17    release ECO       +0.826    0        +0.100    \-        0      229,043    `r13-guard-eco.rst`_
r16    14b2b52    release base      +1.216    0        +0.125    \-        0      214,417    `r13-guard-eco.rst`_
r16    14b2b52    release ECO       +1.214    0        +0.124    \-        0      216,519    `r13-guard-eco.rst`_
r17    c9d75b3    ECO routed        +0.980    0        +0.129    0         0      215,139    `r17-guard-eco-points.rst`_
r17    c9d75b3    ECO sign-off      +1.216    0        +0.125    \-        0      215,139    `r17-guard-eco-points.rst`_
r18    7fee751    ECO sign-off      +1.216    0        +0.125    \-        0      215,139    `r17-guard-eco-points.rst`_
r19    25afb9e    release base      +1.216    0        +0.125    \-        0      214,417    `r17-guard-eco-points.rst`_
r19    25afb9e    release ECO       +1.216    0        +0.125    \-        0      215,139    `r17-guard-eco-points.rst`_
r20    90c0986    grade routed      +0.852    0        +0.078    \-        0      314,537    `r20-speed-grade.rst`_
r20    90c0986    grade sign-off    +0.905    0        +0.076    \-        0      314,537    `r20-speed-grade.rst`_
r21    a553dcf    grade routed      +0.973    0        +0.112    3         0      312,123    `r20-speed-grade.rst`_
r21    a553dcf    grade sign-off    +0.961    0        +0.112    \-        0      312,123    `r20-speed-grade.rst`_
r22    27a657d    release base      +1.216    0        +0.125    \-        0      214,417    `r20-speed-grade.rst`_
r22    27a657d    release ECO       +1.216    0        +0.125    \-        0      215,139    `r20-speed-grade.rst`_
r22    27a657d    release grade     +0.961    0        +0.112    \-        0      312,123    `r20-speed-grade.rst`_
r23    81e437e    release base      +1.216    0        +0.125    \-        0      214,417    `r20-speed-grade.rst`_
r23    81e437e    release ECO       +1.216    0        +0.125    \-        0      215,139    `r20-speed-grade.rst`_
r23    81e437e    release grade     +0.961    0        +0.112    \-        0      312,123    `r20-speed-grade.rst`_
r24    c6e8df8    release base      +1.216    0        +0.125    \-        0      214,417    `r24-testbench-clocks.rst`_
r24    c6e8df8    release ECO       +1.216    0        +0.125    \-        0      215,139    `r24-testbench-clocks.rst`_
r24    c6e8df8    release grade     +0.961    0        +0.112    \-        0      312,123    `r24-testbench-clocks.rst`_
r25    (12c3aee)  guard routed      -2.909    -9.954   +0.095    \-        0      217,252    `r25-spare-cells.rst`_
r25    54ad827    routed            +1.200    0        +0.071    \-        0      224,568    `r25-spare-cells.rst`_
r25    54ad827    guard routed      +1.042    0        +0.070    2         0      224,568    `r25-spare-cells.rst`_
r25    54ad827    sign-off          +1.449    0        +0.074    \-        0      224,568    `r25-spare-cells.rst`_
r25    54ad827    guard sign-off    +1.142    0        +0.073    \-        0      224,568    `r25-spare-cells.rst`_
r26    989a37f    release base      +1.449    0        +0.074    \-        0      224,568    `r25-spare-cells.rst`_
r26    989a37f    release ECO       +1.142    0        +0.073    \-        0      224,568    `r25-spare-cells.rst`_
r26    989a37f    release grade     +0.961    0        +0.112    \-        0      312,123    `r25-spare-cells.rst`_
r27    d815cf6    compact floor.    \-        \-       \-        \-        \-     \-         `r27-compact-derivative.rst`_
r27    20b55a0    compact place     +0.658    0        -0.007    2         \-     210,528    `r27-compact-derivative.rst`_
r27    20b55a0    compact routed    +1.406    0        +0.084    0         0      233,421    `r27-compact-derivative.rst`_
r27    7266925    compact s-off     +1.599    0        +0.081    \-        0      233,421    `r27-compact-derivative.rst`_
r28    64f5742    release base      +1.449    0        +0.074    \-        0      224,568    `r27-compact-derivative.rst`_
r28    64f5742    release ECO       +1.142    0        +0.073    \-        0      224,568    `r27-compact-derivative.rst`_
r28    64f5742    release grade     +0.961    0        +0.112    \-        0      312,123    `r27-compact-derivative.rst`_
r28    64f5742    release compact   +1.599    0        +0.081    \-        0      233,421    `r27-compact-derivative.rst`_
r29    (45f16ce)  LP routed         +0.739    0        +0.095    6         0      207,528    `r29-low-power-revision.rst`_
r29    (45f16ce)  LP sign-off       +0.946    0        +0.088    \-        0      207,528    `r29-low-power-revision.rst`_
r30    fad6ddc    release base      +1.449    0        +0.074    \-        0      224,568    `r29-low-power-revision.rst`_
r30    fad6ddc    release ECO       +1.142    0        +0.073    \-        0      224,568    `r29-low-power-revision.rst`_
r30    fad6ddc    release grade     +0.961    0        +0.112    \-        0      312,123    `r29-low-power-revision.rst`_
r30    fad6ddc    release compact   +1.599    0        +0.081    \-        0      233,421    `r29-low-power-revision.rst`_
r30    fad6ddc    release LP        +0.946    0        +0.088    \-        0      207,528    `r29-low-power-revision.rst`_
r31    a41f2d9    LP guard s-off    +0.679    0        +0.088    \-        0      207,528    `r31-low-power-guard-eco.rst`_
r32    a4fae12    release base      +1.449    0        +0.074    \-        0      224,568    `r31-low-power-guard-eco.rst`_
r32    a4fae12    release ECO       +1.142    0        +0.073    \-        0      224,568    `r31-low-power-guard-eco.rst`_
r32    a4fae12    release grade     +0.961    0        +0.112    \-        0      312,123    `r31-low-power-guard-eco.rst`_
r32    a4fae12    release compact   +1.599    0        +0.081    \-        0      233,421    `r31-low-power-guard-eco.rst`_
r32    a4fae12    release LP        +0.946    0        +0.088    \-        0      207,528    `r31-low-power-guard-eco.rst`_
r32    a4fae12    release LP guard  +0.679    0        +0.088    \-        0      207,528    `r31-low-power-guard-eco.rst`_
r33    (3d64fff)  LP sign-off       +0.967    0        +0.108    \-        0      207,800    `r33-response-registers.rst`_
r33    b84c46e    base sign-off     +1.666    0        +0.053    \-        0      231,817    `r33-response-registers.rst`_
r33    b84c46e    ECO sign-off      +1.592    0        +0.053    \-        0      231,817    `r33-response-registers.rst`_
r33    b84c46e    grade sign-off    +0.750    0        +0.136    \-        0      309,563    `r33-response-registers.rst`_
r33    b84c46e    compact s-off     +1.772    0        +0.101    \-        0      223,553    `r33-response-registers.rst`_
r33    b84c46e    LP sign-off       +0.955    0        +0.094    \-        0      206,552    `r33-response-registers.rst`_
r33    b84c46e    LP guard s-off    +0.901    0        +0.094    \-        0      206,552    `r33-response-registers.rst`_
r34    90cb67b    release base      +1.666    0        +0.053    \-        0      231,817    `r33-response-registers.rst`_
r34    90cb67b    release ECO       +1.592    0        +0.053    \-        0      231,817    `r33-response-registers.rst`_
r34    90cb67b    release grade     +0.750    0        +0.136    \-        0      309,563    `r33-response-registers.rst`_
r34    90cb67b    release compact   +1.772    0        +0.101    \-        0      223,553    `r33-response-registers.rst`_
r34    90cb67b    release LP        +0.955    0        +0.094    \-        0      206,552    `r33-response-registers.rst`_
r34    90cb67b    release LP guard  +0.901    0        +0.094    \-        0      206,552    `r33-response-registers.rst`_
=====  =========  ================  ========  =======  ========  ========  =====  =========  ======================================

.. _r01-first-synthesis.rst: r01-first-synthesis.rst
.. _r03-placement-channels.rst: r03-placement-channels.rst
.. _r06-clock-tree-and-route.rst: r06-clock-tree-and-route.rst
.. _r07-idle-power.rst: r07-idle-power.rst
.. _r09-whole-signoff.rst: r09-whole-signoff.rst
.. _r12-base-freeze.rst: r12-base-freeze.rst
.. _r13-guard-eco.rst: r13-guard-eco.rst
.. _r17-guard-eco-points.rst: r17-guard-eco-points.rst
.. _r20-speed-grade.rst: r20-speed-grade.rst
.. _r24-testbench-clocks.rst: r24-testbench-clocks.rst
.. _r25-spare-cells.rst: r25-spare-cells.rst
.. _r27-compact-derivative.rst: r27-compact-derivative.rst
.. _r29-low-power-revision.rst: r29-low-power-revision.rst
.. _r31-low-power-guard-eco.rst: r31-low-power-guard-eco.rst
.. _r33-response-registers.rst: r33-response-registers.rst
