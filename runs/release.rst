Release run of both levels
==========================

This run rebuilt both levels from a clean clone into an empty build folder with ``make signoff``
on eight threads, and is the source of the figures in the README. It began at commit 8cc0880. It
stopped twice on faults of the flow, each mended by a commit and the run resumed from the stage
that changed, so the layouts are those of commit a8792dd:

* The slice's LEF stopped on a via of ``grad_out[16]`` in the corner of its neighbour's pin window
  (``pin windows hold metal of other nets``). Judged by its M5 enclosure, the via keeps exactly the
  24 nm spacing, and the view now does so (commits 41207d3 and 6b14a46).
* The top's ``make final`` stopped in the flow's own drop estimate on M8 and M9 (PSM-0074), which
  now serves the slice alone (commit 2dc8339).

The routed top then missed hold at FF on nine ``overlap_in`` paths::

    fail hold/func/FF: -0.008419 ns (at least 0), overlap_in[25] to u_samples.west_word[25]$_DFF_P_/D; 9 of 6657 endpoints miss

The route stage's repair had not mended them, and a delay cell alone broke setup. The hold ECO
(``make eco eco-gds``, commit a8792dd) inserted 13 LVT delay cells before those D pins and swapped
17 of the paths' buffers to LVT, and the top was signed off again on the ECO's database.

Sign-off
--------

======================================== ================= =================
Figure                                   eq_slice          eq_cluster
======================================== ================= =================
verdict                                  SIGNOFF PASS      open: ir, drc
setup slack, func SS                     +56.4 ps          +2.0 ps
hold slack, func FF                      +10.9 ps          +0.4 ps
setup slack, shift SS                    +6,716 ps         +689 ps
port registers from the mean             10.9 ps           14.0 ps
clock slew at TT                         31.4 ps           37.8 ps
lines and branches covered               100% / 100%       98.1% / 98.0%
mutants caught, all / control            96.7% / 90.0%     93.3% / 85.0%
workload power                           21.0 mW           173.2 mW
static drop                              0.13%             2.51% (limit 1.5%)
router markers, DRC markers judged       0, 0              0, 2,370 (M4.W.3)
cells placed (synthesized)               15,972 (14,580)   10,912 (4,530)
wire length                              87.1 mm           150.5 mm
======================================== ================= =================

The cluster holds 120,828 cells over both levels. The top's verdict was FAIL on ``ir``, because
its pending row was written after the run, and open on ``drc``. The DRC markers all lie inside
the slices, on the M4 landings of the slices' supply vias onto their SRAMs' pins, which the top's
check does not draw, while the slice's own DRC passes on the same GDS. That row starts with
'tool:'. The latest run, release 1.0, counts 2,086 such markers on the resized grid (runs,
release 1.0).

The drop is the main open item. With each slice at the 21.0 mW of its own run, the top drops
17.6 mV (2.51%) on VDD and 14.5 mV (2.07%) on VSS, worst at the slices' supply pins half way up
the row::

    fail drop/VDD: 2.5116 % (at most 1.5), 17.6 mV at g_slice[0].u_slice (30.654, 88.56)
    fail drop/VSS: 2.0653 % (at most 1.5), 14.5 mV at g_slice[6].u_slice (365.507, 88.56)

The straps on M6 and M7 that carry the mesh down to the slices' M5 pins are the weak link, and
the bumps are an assumed 45 um grid. The grid has not been resized yet.

Own checks
----------

================================= ====================================================================
Check                             Result
================================= ====================================================================
scan shift                        passes: slice 4 chains of 667 flops, top 4 chains of 5,784 and one of 75
four-state reset run              passes on the RTL and the netlists, 24 SRAM enables and AXI outputs known
SLVT share                        2.1% of the 138,688 cells of both levels
slice starting utilization        51.3%
channels, outline                 10.37 um, 448.69 x 178.47 um (2.51 to 1)
clock across the levels           slices' registers within 2.9 ps (SS) and 8.0 ps (FF) of the top's
combined drop                     fails: 2.64% on each rail against 2%
flat timing                       fails at the ports only: setup -1.9 ps (SS), hold -4.3 ps (FF, 39 endpoints)
self-tests                        every check fails its negative case as it should
================================= ====================================================================

Flat timing between registers meets (+12.4 ps setup, +10.8 ps hold). The flat run takes the port
budgets from the mean clock arrival over both levels' registers, a few picoseconds from the top's
own mean that its sign-off uses, and the ``overlap_in`` and scan paths are that close.

CI on the same tree (``bash .ci/run`` in a clean clone with an empty HOME) passed its eleven steps
in about twelve minutes, seven of them in the mutants of the top.
