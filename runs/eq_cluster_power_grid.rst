The top's power grid sized for the workload
===========================================

The release run of commit a8792dd left the top's static drop at 17.6 mV on VDD (2.51%) and
14.5 mV on VSS (2.07%), against the top's share of 1.7% (11.9 mV) per rail. This record splits
that drop by part of the grid, sizes the parts, and gives the trials and the sign-off run of the
new grid.

Where the drop arose
--------------------

The sign-off run ``signoff run signoff/eq_cluster.toml --only power,ir`` on the release layout
(build/ir_base) gave the same figures as the release run::

    fail drop/VDD: 2.5116 % (at most 1.7), 17.6 mV at g_slice[0].u_slice (30.654, 88.56)
    fail drop/VSS: 2.0653 % (at most 1.7), 14.5 mV at g_slice[6].u_slice (365.507, 88.56)

Every slice sat within 0.7 mV of the worst, so the drop was not a matter of one slice far from the
bumps. The run's ``ir/VDD.current.csv`` shows how a slice draws its current. On one VDD pin of
slice 0 (x = 26.586 um) the M5 segments carry the current towards y = 88.56 um, the slice's
centre height, from the V5 crossings above and below, and fall off to a few microamperes at the
ends::

    Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current
    M5,26.5860,71.7930,M5,26.5860,82.5930,1.764e-04
    M5,26.5860,82.5930,M5,26.5860,88.5600,4.527e-04
    M5,26.5860,88.5600,M5,26.5860,93.3930,5.295e-04
    M5,26.5860,93.3930,M5,26.5860,104.1930,2.563e-04

The analysis takes a hardened slice as one load, which it sinks on every supply pin at the
slice's centre height. The nearest M6 straps crossed the pins 6 um and 4.8 um from that point, so
about 1 mA a pin ran along 0.216 um of M5 (2.1 ohm per um).

To split the drop, ``flow/eq_cluster/ir_breakdown.py`` repeats the analysis in OpenROAD with the
run's instance powers, its bump points and the kit's resistances, and makes the grid ideal layer
by layer from the bumps down. Its baseline matches the sign-off to 0.1 mV.

============================= ============ ============
Part of the grid              VDD (mV)     VSS (mV)
============================= ============ ============
M9 and M8, from the bumps     6.47         6.06
V8, V7 and V6 arrays          0.93         1.05
M7 and M6 straps              3.61         3.76
V5 onto the slice pins        0.20         0.05
M5 of the slice pins          6.33         3.50
total                         17.54        14.43
============================= ============ ============

Sizing
------

Each slice draws 30.0 mA a rail (21.0 mW at 0.7 V), and the 40 bumps take 12.4 mA each. The
straps were resized from that current, part by part.

* M5 of the slice pins. An M6 pair (VSS below, VDD above) now straddles the slices' centre row,
  0.31 um from the sink on each pin, so each pin's share (1.15 mA) drops to the strap without a
  run along the pin.
* M6. That pair carries the slice's whole 30 mA a rail across the slice, so M6 takes its widest
  width (0.544 um) at the same 10.8 um pitch.
* M7. Its straps feed the pair from M8. At 5.4 um a net there are 8.4 over a slice, about 3.6 mA
  each. The 0.544 x 0.544 um crossings onto M6 get 49 cuts (0.17 ohm).
* M8 and M9. The mesh spreads the bumps' current to the middle of the row, half way between two
  rows of bumps. The straps take the widest width that the kit allows (2 um, with 1.2 um between
  the nets), which covers 31% of each layer a net, against 25% before. The M8 pair straddles the
  centre row as well, so the M7 straps above each crossing are short.

The bump plan stays as the integration notes give it. Its feed points follow the new M9 straps,
written by ``scripts/bump_sources.py`` into ``signoff/eq_cluster.toml``.

Trials at the floorplan
-----------------------

``scripts/grid_trial.sh`` lays each trial grid at the floorplan and analyzes it with the slices at
their own run's power (the top's own cells, 5 mW, left out).

============================================================= ========= ========= ==========
Grid                                                          VDD (mV)  VSS (mV)  M7 tracks
============================================================= ========= ========= ==========
release grid (on the routed layout, same loads)               17.50     14.40     10%
C: release widths, M6 pair moved to the centre row            13.99     13.48     10%
A: M6 0.544 pair at the centre, M7 at 5.4 um, M8 and M9 2 um  8.68      8.56      20%
A2: as A with M7 at 2.7 um                                    7.07      6.88      40%
============================================================= ========= ========= ==========

Grid A meets the 11.9 mV with about 3 mV in hand, and A2 buys 1.6 mV for twice the M7 that the
grid takes. Grid A was taken. Its breakdown at the floorplan:

============================= ============ ============
Part of the grid              VDD (mV)     VSS (mV)
============================= ============ ============
M9 and M8, from the bumps     5.93         5.38
V8, V7 and V6 arrays          1.23         1.12
M7 and M6 straps              0.80         0.89
V5 onto the slice pins        0.72         1.15
M5 of the slice pins          0.00         0.02
total                         8.68         8.56
============================= ============ ============

Over a slice the grid now takes 1.16 um of M6 in every 10.8 um and 1.09 um of M7 in every 5.4 um.
With the spacing to the straps, that leaves about 149 of the 168 M6 tracks (0.064 um pitch) in
every 10.8 um, against 159 before, and about 65 of the 84 M7 tracks in every 5.4 um, against 75.
By the bus table's shares the top's wires over the slices add up to about 9 mm, or about 1.2 mm
of M6 and M7 per slice, against roughly 90 mm of free M6 track over each slice, so the grid leaves
ample room. Grid A was the only one taken through global routing. It routed with no overflow and, at
detailed routing, no router marker, and the top's slack moved from +0.9 to +7.0 ps (setup, SS) and
from -8.8 to +5.0 ps (hold, FF) at the route stage, against the release grid. The worst port paths
stayed the ``overlap_in`` paths. A2 and C were judged on their drop alone.

=============================== ============= ============= ========== ============ ==========
Grid, run                       VDD drop      VSS drop      overflow   markers      setup SS
=============================== ============= ============= ========== ============ ==========
release grid, release run       2.51%         2.07%         0          0            +2.0 ps
A, sign-off of the new layout   1.24%         1.23%         0          0            +10.2 ps
A with the ECO, release 1.0     1.24%         1.23%         0          0            +13.1 ps
=============================== ============= ============= ========== ============ ==========

The drop map of the release 1.0 run (doc/images/eq_cluster_drop.png, ``make doc-images``) shows
VDD above VSS, from blue (no drop) to red at 11.9 mV, with each slice drawn at the drop of its
supply pins.
