First synthesis of the slice and the choice of NUM_CROSS
========================================================

The slice was synthesized at the slow corner with registers kept by name, once for each of three
values of ``NUM_CROSS`` in otherwise equal copies of the RTL (``make synth``, six threads).

============= ======== ============ ====== ============ ================
``NUM_CROSS`` Cells    Cell area    Flops  SLVT share   Period estimate
============= ======== ============ ====== ============ ================
2             12,153   1,759.0 um2  2,372  20.8%        697 ps
4             13,256   1,923.7 um2  2,522  22.4%        701 ps
6             14,664   2,123.1 um2  2,675  23.1%        708 ps
============= ======== ============ ====== ============ ================

The specification sets ``NUM_CROSS`` once to bring the slice nearest 28,000 cells, so it is 6.
Even then the slice is about half its estimate. The estimate assumed about 0.10 um2 a cell, and the
kit's complex AND-OR cells take the adder trees in fewer cells than that. Nothing was added to reach
a size, so the cluster comes to about 122,000 cells and 24 SRAMs.

The outline then followed from the cell area at ``NUM_CROSS`` = 6 (``make outline``): 2,123 um2 of
cells, 195 um2 more for the scan swap and 1,084 um2 of SRAMs at 52% need a 43.2 um wide core
153.36 um tall. The first placements had used a 45.9 um core fitted to the planned height, which
put the die at 2.95 to 1 once the real slice height was known. The narrower slice brings it to
2.51 to 1.
