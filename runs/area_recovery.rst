Release 5.0: trial of the smaller top
=====================================

Release 5.0 lays the top out anew in a smaller die around release 4.0's slice, which stays as it
is (specification, Release 5.0: area recovery at the top). The strips were sized before the
layout from release 4.0's routed top, and the trial placed and globally routed the top in the new
die to read the worst path of each class (``make DESIGN=eq_cluster path-classes``), the overflow,
the congestion report and the pictures. Layouts of the top take about two minutes on eight
threads, so each step below is a run of its own from the floorplan or from the stage that
changed. Every run is on eight threads but the last experiment, which ran on four.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 4 30 42 24

   * - Run
     - Change
     - Result
     - Decision
   * - 1
     - strips 4.32 and 8.64 um at 2.5 to 1: 421.47 x 168.48 um, 71,009 um2; long runs on M6 and M7 by net
     - placed: the top's cells fill 16.1% of their rows; global route: 3 gcell edges one track over, at (95.8, 160.7) um over slice 1's north pins; the long runs took the strip's M6 (a tenth of their guides over the slices)
     - keep the long runs on M6 and M7; read the hot spot
   * - 2
     - as 1, and the strip's M6 at 40% of its tracks for global routing
     - 1,245 gcell edges over, 918 on M6, all in the strip: the long runs kept the strip and the local wiring lost its M6
     - dropped
   * - 3
     - north strip 9.72 um: 424.49 x 169.56 um, 71,977 um2
     - 4 edges one track over at the same spot
     - keep 9.72 um (see below)
   * - 4
     - as 3, placement density 0.40 in place of 0.50
     - 5 edges over at the same spot; overlap paths mixed
     - back to 0.50: the hot spot is the slice's north pins, not density
   * - 5
     - as 3, the whole flow to the spare stage
     - the final ECO failed: overlap_in setup at SS down to -4.3 ps after padding its hold to 14 ps; the flat mean stood 17.4 ps (SS) and 7.0 ps (FF) before the top's own
     - one buffer stage at the slices' clock pins (below)
   * - 6
     - as 5 with one stage at the slices' clock pins
     - flat mean 5.0 ps (SS) and 4.6 ps (FF) after the top's own; ECO clean; spare stage clean
     - sign-off
   * - 7
     - as 3, the strip's M6 closed to global routing (four threads)
     - 350 edges over, at the top of the slices, (85.5, 156.2) um, 105% of what detailed routing can fill
     - dropped
   * - 8
     - sign-off of run 6
     - slack passed; electrical failed on port_buffers: s_axi_wvalid met two AND4 gates with no buffer, since setup repair after placement had removed it
     - the final ECO buffers such ports
   * - 9
     - as 6, every port buffer kept from repair (set_dont_touch ahead of the placement's repair)
     - the repairs changed the tree (flat mean 14.1 ps SS, 10.3 ps FF after the top's own); the ECO, whose walk stops at such buffers, ended on a script error
     - dropped
   * - 10
     - as 6, the ECO buffers every port whose net meets logic with no buffer, delay or tie cell between
     - one buffer, on s_axi_wvalid; ECO clean; the layout is run 6's up to the ECO
     - sign-off
   * - 11
     - as 10, the long runs taken as the whole gradient lane, from each slice's grad_out pins through the stations into the adder tree
     - global route: 1,447 long-run nets (the earlier definition, station to adder's station, held 408 of 2 mm of wire, since the placer draws the outer stations toward the adder); 5 edges one track over at the same spot; a fifth of the lanes' M6 and M7 guides over the slices; funnel setup +42.8 ps (was +0.9); the final ECO clean, flat mean 6.5 ps (SS) and 5.0 ps (FF) after the top's own
     - sign-off
   * - 12
     - sign-off of run 11 and the own checks
     - SIGNOFF PASS (setup +14.9 ps SS, hold +5.1 ps FF); flat timing met, but flat overlap_out[2] kept +3.2 ps of hold at FF, less than the 4.0 ps that a move of the budgets' reference takes: its port buffer had been sized down to a delay cell, which the ECO had no slower twin for, and a delay cell would have broken setup in the ECO's view; the bus table named no channel for overlap_out (6%)
     - a slower twin for delay cells; the bus table written again
   * - 13
     - as 11, the ECO's slower twin of a delay cell is the next one (HB1 to HB4)
     - the ECO failed: overlap_out[27], whose twin broke setup, was left at -1.7 ps of hold at FF, since a refused twin ended the port's repair
     - a refused twin leaves the port to a delay cell
   * - 14
     - as 13, a refused twin followed by a delay cell
     - ECO clean; flat overlap_out +3.3 ps setup (move 1.6 ps) and +9.2 ps hold (move 3.8 ps), overlap_in +6.7 and +7.5 ps
     - sign-off and release

The worst path of each class at global route (run 3, propagated clocks, before the tree's hold
repair is redone and before the final ECO):

==================== ============ ===========
Class                Setup SS     Hold FF
==================== ============ ===========
window               +141.1 ps    +55.7 ps
overlap_in           -1.7 ps      -6.6 ps
overlap_out          -9.9 ps      -1.2 ps
sample_in            +66.9 ps     +15.5 ps
eq_out               +134.9 ps    +28.7 ps
slice_outputs        +189.7 ps    +42.2 ps
funnel               +0.9 ps      +10.9 ps
funnel_to_update     +60.8 ps     +16.7 ps
update_to_stations   +137.2 ps    +16.0 ps
broadcast            +367.5 ps    +58.4 ps
axi_to_update        +70.7 ps     +23.9 ps
core_to_axi          +20.3 ps     +29.2 ps
axi_in               +212.4 ps    +11.2 ps
axi_out              +387.3 ps    +73.1 ps
scan_enable          +22.0 ps     +119.2 ps
==================== ============ ===========

Only the overlap paths missed, as in release 4.0 at the same point; the final ECO pads and trades
them. Timing was nearly met and the overflow was one track on four edges, the kind that release
4.0 also took into detailed routing (nine edges) and routed clean.

Findings
--------

* The strips hold their cells. In the routed top (run 6) the south strip holds 460 flops and the
  north strip 1,342, and 113 flops of the stations, the AXI slave, the funnel and the update
  controller stand in the upper 20 um of the channels, 24 of the sample registers in their lower
  20 um. The channels' ends take what the strips' peaks leave; the west column took 4 flops.
* The global router's one hot spot, at slice 1's north pins, is the same at 8.64 and 9.72 um and
  at a lower density; release 4.0 had its tightest spot at the same pins. 9.72 um was kept for
  the strip's margin (28 rows of cells against 19 needed over its length) and for the bump plan:
  at 421.47 um ten bump columns fit with 0.24 um to spare at each end, at 424.49 um with 1.75 um.
* The long runs keep their layer range but not their region. The router takes the strip's M6
  first, and forcing them off it crowds the first microns of M6 over the slices, where the supply
  pair at y = 157.7 um also runs. The lanes' own wiring is long where the placer draws a station
  toward the adder (slice 0's lane registers stand 86 um east of the slice's centre, slice 7's
  115 um west), so the layer range covers the whole lane from the slice's pins.
* The tree stage's estimates put the flat mean later than the routed layout does, by 5.1 ps (SS)
  and 2.2 ps (FF) in run 5 and 9.5 and 3.7 ps in run 6 (release 4.0: 11.8 and 7.2 ps). Its own
  search chose no stage here, since one stage raised the inputs' need on those estimates from
  11.1 to 14.5 ps; routed, no stage cost the ECO its setup. ``SLICE_CLOCK_STAGES`` = 1 now fixes
  the count.
