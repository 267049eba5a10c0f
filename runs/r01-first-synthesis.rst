.. ----------------------------------------------------------------------
.. r01-first-synthesis.rst  First synthesis and the planned size
.. ----------------------------------------------------------------------

===========================================
r01, r02: first synthesis and planned size
===========================================

The first synthesis of the full design at eight lanes, at ss_100C_1v60 with
registers kept by name, gave 16,954 cells (r01). The specification planned
about 37,000. After the accumulators were widened back to 28 bits (commit
149c95e), the same script gave 17,263 cells and 1,568 flops (r02).

The table below gives the two runs' figures, as the synthesis log states them.

========================  ===========  ===========
Figure                    r01          r02
========================  ===========  ===========
Cells                     16,954       17,263
Flops                     1,552        1,568
Clock gates               9            9
Standard-cell area um2    159,801      161,081
Predicted setup slack     +1.41 ns     +1.27 ns
Latest path               lane MAC     lane MAC
========================  ===========  ===========

In r02 synthesis estimated that the 12.5 ns clock is met with 1.27 ns to
spare once wires, the clock tree and port buffers are counted. Its latest path
runs from a coefficient register of lane 1 to bit 18 of the same lane's real
accumulator, through the multiply-accumulate. The log lines are kept with the
synthesis tool's other log excerpts (First synthesis and equivalence runs,
section 1).

Decision
--------

NUM_LANES stays at 8. It is the only value that meets the specification's
throughput (8 cycles a vector) and latency (19 cycles), and every smaller lane
count gives fewer cells, so none comes nearer to 37,000. The difference is in
the estimate, not the design: the function needs 1,568 flops and eight
complex multiply-accumulates, which synthesis builds as one carry-save tree a
part, and the cell count follows from them. The planned size is corrected to the synthesized count, nothing is padded, and
the floorplan is sized from the netlist (r03). Note that the size check
of the sign-off command now plans 35,000 cells, twice the 17,500 planned from
the first synthesis with the switching guard, and allows 1.5 times that.

A trial synthesis built for speed gave 35,675 cells and a 7.1 ns period, which
shows that the count follows the area/speed trade and not the function.
