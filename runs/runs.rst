Runs
====

One row for each run that decided something. Slack is from sign-off where the run reached it, and
from the flow's report otherwise. Area is the cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, NUM_CROSS 2, 4 and 6 (first_synthesis.rst)
     - eq_slice
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,759.0 / 1,923.7 / 2,123.1
   * - first placement, NUM_CROSS 4 (placement.rst)
     - eq_slice
     - placement
     - +61.5 SS
     - 0
     - -10.0 ideal
     - n/a
     - n/a
     - not recorded
   * - second placement, NUM_CROSS 6, 2.5 to 1 die (placement.rst)
     - eq_slice
     - placement
     - +55.5 SS
     - 0
     - -10.5 ideal
     - n/a
     - n/a
     - 2,393.1
   * - second placement on the placed slice views (placement.rst)
     - eq_cluster
     - placement
     - +29.0 SS
     - 0
     - -18.1 ideal
     - n/a
     - n/a
     - 1,555
   * - eq_slice clock tree, SRAMs on a register leaf (eq_slice_clock_tree.rst)
     - eq_slice
     - clock tree
     - +32.0 SS
     - 0
     - +10.1 FF
     - not routed
     - not routed
     - 2,452.9
   * - eq_slice clock tree, SRAMs on their own buffers (eq_slice_clock_tree.rst)
     - eq_slice
     - clock tree
     - +28.1 SS
     - 0
     - +10.1 FF
     - not routed
     - not routed
     - 2,445.7
   * - eq_slice to GDS and sign-off (eq_slice_signoff.rst)
     - eq_slice
     - sign-off, OPEN
     - +54.8 SS
     - 0
     - +8.7 FF
     - 0
     - 0
     - 2,449.2
   * - eq_cluster to GDS and sign-off (eq_cluster_signoff.rst)
     - eq_cluster
     - sign-off, OPEN
     - +7.9 SS
     - 0
     - +5.7 FF
     - 0
     - 2,146 inside the slices
     - 1,442.0
   * - release run, commit a8792dd (release.rst)
     - eq_slice
     - sign-off, PASS
     - +56.4 SS
     - 0
     - +10.9 FF
     - 0
     - 0
     - 2,456.4
   * - release run with the hold ECO, commit a8792dd (release.rst)
     - eq_cluster
     - sign-off, open on ir and drc
     - +2.0 SS
     - 0
     - +0.4 FF
     - 0
     - 2,370 inside the slices
     - 1,479.9
   * - stages keyed on the content of their inputs (makefile.rst)
     - eq_slice and eq_cluster
     - make only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - slice sign-off with the limits of the RTL freeze (eq_cluster_power_grid.rst)
     - eq_slice
     - sign-off, PASS
     - +56.4 SS
     - 0
     - +10.9 FF
     - 0
     - 0
     - 2,456.4
   * - top power grid trials at the floorplan (eq_cluster_power_grid.rst)
     - eq_cluster
     - floorplan, drop only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top with the new power grid, to GDS and sign-off (eq_cluster_power_grid.rst)
     - eq_cluster
     - sign-off, FAIL on the ir row left in the pending list, drc open
     - +10.2 SS
     - 0
     - +4.1 FF
     - 0
     - 2,086 inside the slices
     - 1,442.6
   * - top ECO with port margins, sign-off and flat timing (flat_timing.rst)
     - eq_cluster
     - sign-off, open on drc
     - +13.1 SS
     - 0
     - +4.1 FF
     - 0
     - 2,086 inside the slices
     - 1,442.7
   * - release 1.0, commit db545a7 (release-1.0.rst)
     - eq_slice
     - sign-off and release, PASS
     - +56.4 SS
     - 0
     - +10.9 FF
     - 0
     - 0
     - 2,456.4
   * - release 1.0, commit db545a7 (release-1.0.rst)
     - eq_cluster
     - sign-off, open on drc (tool row)
     - +13.1 SS
     - 0
     - +4.1 FF
     - 0
     - 2,086 inside the slices
     - 1,442.7
   * - ECO 1, first sign-off on the release 1.0 rebuild (eco1.rst)
     - eq_cluster_eco1
     - sign-off, failed on parasitics, power, frozen, clocks, drc
     - passed (figure not kept)
     - 0
     - passed (figure not kept)
     - 0
     - 2,064 inside the slices
     - 1,489.6
   * - ECO 1, peak registers on the free clock (eco1.rst)
     - eq_cluster_eco1
     - sign-off, open on drc (tool row)
     - +10.6 SS
     - 0
     - +5.6 FF
     - 0
     - 2,086 inside the slices
     - 1,488.2
   * - release 1.1, commit d046e45 (release-1.1.rst)
     - eq_slice
     - sign-off, PASS
     - +56.4 SS
     - 0
     - +10.9 FF
     - 0
     - 0
     - 2,456.4
   * - release 1.1, commit d046e45 (release-1.1.rst)
     - eq_cluster
     - sign-off, open on drc (tool row)
     - +13.1 SS
     - 0
     - +4.1 FF
     - 0
     - 2,086 inside the slices
     - 1,442.7
   * - release 1.1, commit d046e45 (release-1.1.rst)
     - eq_cluster_eco1
     - sign-off, open on drc (tool row)
     - +10.6 SS
     - 0
     - +5.6 FF
     - 0
     - 2,086 inside the slices
     - 1,488.2
   * - power recovery, slice: BUFx12f tree, two rounds of hold cells, recovery (power_recovery.rst)
     - eq_slice
     - sign-off, failed only on the record (figures not yet recorded); logic power 6.83 mW
     - +49.0 SS
     - 0
     - +6.7 FF
     - 0
     - 0
     - 2,366.3
   * - power recovery, top: all gates, hold cells, ECO margins of release 1.1 (power_recovery.rst)
     - eq_cluster
     - sign-off, open on drc (tool row); logic power 4.66 mW; flat hold -3.2 ps at overlap_out
     - passed (figure not kept)
     - 0
     - passed (figure not kept)
     - 0
     - 1,978 inside the slices
     - not kept
   * - the same with the ECO's port margins for release 2.0 (power_recovery.rst)
     - eq_cluster
     - sign-off of slack alone; flat timing passes
     - +9.0 SS
     - 0
     - +4.4 FF
     - 0
     - not run
     - not kept
   * - release 2.0, commit de40412 (release-2.0.rst)
     - eq_slice
     - sign-off, PASS; logic power 6.83 mW
     - +49.0 SS
     - 0
     - +6.7 FF
     - 0
     - 0
     - 2,366.3
   * - release 2.0, commit de40412 (release-2.0.rst)
     - eq_cluster
     - sign-off, open on drc (tool row); logic power 4.66 mW
     - +9.0 SS
     - 0
     - +4.4 FF
     - 0
     - 1,978 inside the slices
     - 1,447.4
   * - trimmed SRAM landings, trial layout of both levels (landings.rst)
     - eq_cluster
     - drc of the top alone, default seed and seed 2
     - same as release 2.0
     - 0
     - same as release 2.0
     - 0
     - 0 (1,978 before)
     - 1,447.4
   * - release 2.1, commit 68f0cb1 (release-2.1.rst)
     - eq_slice
     - sign-off, PASS; logic power 6.83 mW
     - +49.0 SS
     - 0
     - +6.7 FF
     - 0
     - 0
     - 2,366.3
   * - release 2.1, commit 68f0cb1 (release-2.1.rst)
     - eq_cluster
     - sign-off, PASS; logic power 4.66 mW
     - +9.0 SS
     - 0
     - +4.4 FF
     - 0
     - 0
     - 1,447.4
   * - spare stage trials on release 2.1's databases (spares.rst)
     - both levels
     - spare stage, routed clean; first version moved 24 other nets, later ones none
     - as release 2.1
     - 0
     - as release 2.1
     - 0
     - 0 router markers
     - n/a
   * - release 3.0, commit de7d1f6 (release-3.0.rst)
     - eq_slice
     - sign-off, PASS; 256 spare and 32 tie cells
     - +48.0 SS
     - 0
     - +6.7 FF
     - 0
     - 0
     - 2,397.6
   * - release 3.0, commit de7d1f6 (release-3.0.rst)
     - eq_cluster
     - sign-off, PASS; 304 spare and 32 tie cells; logic power 4.66 mW
     - +9.1 SS
     - 0
     - +4.4 FF
     - 0
     - 0
     - 1,492.9
   * - ECO 2 layout run 1, flops in g02 and g05 (eco2.rst)
     - eq_cluster
     - ECO routed clean, 47 nets touched; stage report
     - +7.9 SS
     - 0
     - -13.2 FF (the count bit's sample)
     - 0
     - 0 router markers
     - 1,492.9
   * - ECO 2 layout run 2, flops in g04, write term in g02 (eco2.rst)
     - eq_cluster
     - ECO routed clean; control paths of the update controller lost up to 48 ps
     - +7.9 SS
     - 0
     - +3.2 FF
     - 0
     - 0 router markers
     - 1,492.9
   * - ECO 2 layout run 3, write term in g07 (eco2.rst)
     - eq_cluster
     - ECO route stopped: 3 end-of-line spacing markers at g07's ao22_1; ao22_4 taken
     - n/a
     - n/a
     - n/a
     - 0
     - 3 router markers
     - 1,492.9
   * - ECO 2 layout run 4, the mapping of the plan (eco2.rst)
     - eq_cluster
     - sign-off, PASS; 22 spares in use, 52 nets rerouted, no cell added, moved or resized; logic power 4.66 mW
     - +8.9 SS
     - 0
     - +4.4 FF
     - 0
     - 0
     - 1,492.9
   * - release 3.1, commit ced4ee4 (release-3.1.rst)
     - eq_slice
     - sign-off, PASS (and --release); release 3.0's slice, unchanged
     - +48.0 SS
     - 0
     - +6.7 FF
     - 0
     - 0
     - 2,397.6
   * - release 3.1, commit ced4ee4 (release-3.1.rst)
     - eq_cluster
     - sign-off of ECO 2, PASS (and --release); 22 spares in use, 52 nets rerouted; logic power 4.66 mW
     - +8.9 SS
     - 0
     - +4.4 FF
     - 0
     - 0 (two draws)
     - 1,492.9
   * - 900 ps grade, first layout of both levels (grade_900ps.rst)
     - eq_slice
     - sign-off timing, pass; logic energy 7.16 pJ
     - +34.7 SS
     - 0
     - +7.0 FF
     - 0
     - n/a
     - 2,498.6
   * - 900 ps grade, first layout of both levels (grade_900ps.rst)
     - eq_cluster
     - sign-off timing, fail (overlap_in[27], [5]); flat overlap_in hold -9.6 FF, overlap_out setup -7.7 SS
     - -0.8 SS
     - -1.6
     - +6.9 FF
     - 0
     - n/a
     - not recorded
   * - 900 ps grade, slices' clock stage, flat-aware ECO, LVT west registers (grade_900ps.rst)
     - eq_cluster
     - sign-off, PASS; flat overlap_in +3.3 SS / +4.6 FF, overlap_out +12.1 / +8.9
     - +8.2 SS
     - 0
     - +10.3 FF
     - 0
     - 0
     - 1,546.6
   * - release 4.0, commit d1275b7 (release-4.0.rst)
     - eq_slice
     - sign-off, PASS (and --release); logic energy 7.16 pJ
     - +34.7 SS
     - 0
     - +7.0 FF
     - 0
     - 0
     - 2,498.6
   * - release 4.0, commit d1275b7 (release-4.0.rst)
     - eq_cluster
     - sign-off, PASS (and --release); flat +3.3 SS / +3.2 FF; logic energy 4.77 pJ
     - +8.2 SS
     - 0
     - +10.3 FF
     - 0
     - 0 (two draws)
     - 1,546.6
   * - release 5.0 trial, strips 4.32 / 8.64 um, 421.47 x 168.48 um (area_recovery.rst)
     - eq_cluster
     - global route
     - not timed
     - n/a
     - n/a
     - 3 edges, one track each
     - n/a
     - 1,599 (placed)
   * - release 5.0 trial, strips 4.32 / 9.72 um, 424.49 x 169.56 um (area_recovery.rst)
     - eq_cluster
     - global route; overlap_in -1.7 / -6.6, overlap_out -9.9 / -1.2 before the ECO
     - -9.9 SS
     - n/a
     - -6.6 FF
     - 4 edges, one track each
     - n/a
     - not recorded
   * - release 5.0 trial, the north strip's M6 closed to global routing (area_recovery.rst)
     - eq_cluster
     - global route, dropped
     - not timed
     - n/a
     - n/a
     - 350 edges
     - n/a
     - not recorded
   * - release 5.0 trial, no clock stage at the slices' pins (area_recovery.rst)
     - eq_cluster
     - final ECO, fail (overlap_in setup -4.3 SS after its hold padding); flat mean -17.4 SS / -7.0 FF
     - -4.3 SS
     - not recorded
     - n/a
     - 0
     - n/a
     - not recorded
   * - release 5.0 trial, first sign-off of the smaller top (area_recovery.rst, run 8)
     - eq_cluster
     - sign-off, fail (electrical, port buffer of s_axi_wvalid); slack passed, stopped before DRC
     - not recorded
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
   * - release 5.0 trial, whole gradient lanes on M6 and M7 (area_recovery.rst, run 12)
     - eq_cluster
     - sign-off, PASS; flat overlap_out hold +3.2 FF, below the reference's 4.0 ps move
     - +14.9 SS
     - 0
     - +5.1 FF
     - 0
     - 0
     - 1,528.4
   * - release 5.0, commit 83aa5ef (release-5.0.rst)
     - eq_slice
     - sign-off, PASS (and --release); release 4.0's slice, equal to its manifest
     - +34.7 SS
     - 0
     - +7.0 FF
     - 0
     - 0
     - 2,498.6
   * - release 5.0, commit 83aa5ef (release-5.0.rst)
     - eq_cluster
     - sign-off, PASS (and --release); 424.49 x 169.56 um; flat +3.3 SS / +7.5 FF; logic energy 4.93 pJ
     - +14.2 SS
     - 0
     - +5.1 FF
     - 0
     - 0 (two draws)
     - 1,529.5
   * - release 5.1 trial, the top's drop at the bump map and under a uniform 45 um grid at 20 phases (release-5.1.rst)
     - eq_cluster
     - sign-off ``ir`` only, on release 5.0's layout; map 1.31% / 1.30%, grid's worst 1.53% / 1.58% (edge bumps joined), 1.82% / 1.71% (whole bumps)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 1,529.5
   * - release 5.1, commit ba5f2c3 (release-5.1.rst)
     - eq_slice
     - sign-off, PASS (and --release); release 5.0's slice, equal to its manifest
     - +34.7 SS
     - 0
     - +7.0 FF
     - 0
     - 0
     - 2,498.6
   * - release 5.1, commit ba5f2c3 (release-5.1.rst)
     - eq_cluster
     - sign-off, PASS (and --release); release 5.0's top, equal to its manifest; drop at the bump map 1.31% / 1.30%; seam drawn and timed checks pass
     - +14.2 SS
     - 0
     - +5.1 FF
     - 0
     - 0
     - 1,529.5
   * - release 6.0 trial 1, the new RTL without a placement region (release-6.0.rst)
     - eq_cluster
     - final ECO and spare stage; the master port's registers spread from x = 264 to 371 um
     - +9.7 SS (flow)
     - 0
     - +5.0 FF (flow)
     - 0
     - n/a
     - 1,652.3
   * - release 6.0 trial 2, the forwarder held to the east end (release-6.0.rst)
     - eq_cluster
     - final ECO stopped: ``m_axi_awvalid`` short of setup behind the slave's reset synchronizer
     - -12.1 SS (flow)
     - -12.2
     - +7.1 FF (flow)
     - 0
     - n/a
     - n/a
   * - release 6.0 trial 3, the master port's own reset synchronizer (release-6.0.rst)
     - eq_cluster
     - sign-off, every check but the constant-output allowance, the slice's stale report and the record; 36 of 87 crossing wires below M6
     - +19.2 SS
     - 0
     - +6.6 FF
     - 0
     - 0
     - 1,755.3
   * - release 6.0 trial 4, the crossing on M6 and M7 through its logic, the ECO taking delay cells back (release-6.0.rst)
     - eq_cluster
     - sign-off, every check but the slice's stale report and the record; the release's layout
     - +2.5 SS
     - 0
     - +5.5 FF
     - 0
     - 0
     - 1,735.9
   * - release 6.0, commit 3794208 (release-6.0.rst)
     - eq_slice
     - sign-off, PASS (and --release); release 5.0's slice, equal to its manifest
     - +34.7 SS
     - 0
     - +7.0 FF
     - 0
     - 0
     - 2,498.6
   * - release 6.0, commit 3794208 (release-6.0.rst)
     - eq_cluster
     - sign-off, PASS (and --release); configuration through the lane; flat +5.8 SS / +0.8 FF; logic energy 4.96 pJ; drop at the map 1.31% / 1.30%; seam drawn and timed checks pass with the AXI bits
     - +2.5 SS
     - 0
     - +5.5 FF
     - 0
     - 0 (two draws)
     - 1,735.9
   * - release 6.1 trial, new slave, ECO of release 6.0 (release-6.1.rst)
     - eq_cluster
     - ECO, stopped: ``m_axi_araddr[4]`` short of setup behind hold cells that it shares with ``m_axi_awaddr[4]``
     - -15.9 SS (ECO)
     - -16.3 (ECO)
     - +9.1 FF (ECO)
     - 0
     - 0
     - n/a
   * - release 6.1 trial, the ECO taking shared hold cells to LVT (release-6.1.rst)
     - eq_cluster
     - sign-off, every check but the design check (binds in the design's bench, taken out) and the bench; the release's layout
     - +14.0 SS
     - 0
     - +4.3 FF
     - 0
     - 0
     - 1,722.9
   * - release 6.1, commit 60110d5 (release-6.1.rst)
     - eq_slice
     - sign-off, PASS (and --release); release 5.0's slice, equal to its manifest
     - +34.7 SS
     - 0
     - +7.0 FF
     - 0
     - 0
     - 2,498.6
   * - release 6.1, commit 60110d5 (release-6.1.rst)
     - eq_cluster
     - sign-off, PASS (and --release); the slave's fair choice; flat +0.3 SS / +0.7 FF; logic energy 4.91 pJ; drop at the map 1.31% / 1.30%; seam drawn and timed checks pass
     - +14.0 SS
     - 0
     - +4.3 FF
     - 0
     - 0 (two draws)
     - 1,722.9
