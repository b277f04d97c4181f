Placement of both levels
========================

The first placement of the slice (``NUM_CROSS`` = 4, die 48.06 x 136.08 um) met the clock with
room to spare, and so did the top on the placed slice's views, but the die came out 2.95 to 1 and
the floorplan rules failed on a 1.33 um keep-out below the lowest SRAM::

    FAIL SRAM keep-out: ... u_update.u_coefficients.u_ram: rows 1.33 um from its south edge
    FAIL outline ratio: die 469.5 x 159.0 um, 2.95 to 1

The second placement used the outline of the synthesis at ``NUM_CROSS`` = 6 (see the first
synthesis) and a 2.16 um halo on every side of the SRAMs. Both levels then passed their floorplan
rules (starting utilization 51.9%, channels 10.37 um, die 448.69 x 178.47 um, 2.51 to 1).

========================= ============= ============== ===========
Figure (placed, SS)       Slice, first  Slice, second  Top, second
========================= ============= ============== ===========
setup WNS                 +61.5 ps      +55.5 ps       +29.0 ps
setup TNS                 0             0              0
hold WNS, ideal clocks    -10.0 ps      -10.5 ps (FF)  -18.1 ps
SLVT share of cells       14.7%         4.9%           0%
========================= ============= ============== ===========

The worst setup paths of the slice run from the window register into the 6x6 products, and those
of the top end on the slices' ``scan_en`` pins. The hold misses are left to the clock tree step.
