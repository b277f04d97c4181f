Stages keyed on the content of their inputs
===========================================

Until now each stage of the flow depended on its input files by date. A new checkout over a kept
build folder gives every file a new date, so ``make`` redid every stage from synthesis, while a
changed setting such as ``DONT_USE_CELLS`` or ``NUM_CORES`` redid nothing. Each stage now has a
stamp, ``build/DESIGN/stamps/STAGE.sha256``, which holds the digest of the stage's input files and
settings on its first line and the list it was taken from below. The stamp's rule always runs, and
``scripts/stamp.sh`` rewrites the stamp only when the digest changes, so its date moves only then.
The stage's outputs depend on the stamp instead of the sources. A stage's stamp takes in the stamp
of the stage before it in place of the database, so a redone stage redoes every later one without
any ``.odb`` being hashed. A comment changes the bytes of a file, so it counts as a change too.

The settings in the key are the router's version, ``NUM_CORES``, ``FLOW_HOME``, the layout's
dont-use list and any flow variable given on the command line (``make place
PLACE_DENSITY=0.46``). Synthesis is keyed on its own version, dont-use list and libraries, without
the thread count, because the slice's netlist, its stage files and its reports came out byte for
byte the same at 2 and 4 threads (only the CPU time and memory lines of ``results.txt`` differed).
The layout repeats exactly only at one thread count, so ``NUM_CORES`` is part of its key. The kit
and the stock flow are keyed by their path alone.

The inputs follow the stage that first reads them:

============================= ==================================================================
Stamp                         Inputs besides the stamp before
============================= ==================================================================
``synth``                     RTL, functional SDC and synthesis script, and at the top also its
                              ``config.mk`` and the slice's slow view
``2_floorplan``               SDC, ``scan.tcl`` and the design's own files but the late ones
                              below, and at the top also the slice's LEF and slow and fast views
``3_3_place_gp``, ``3_place`` scan, stitch and repair hooks
``4_cts``                     SDC, ``tree.mk`` and the tree hooks (at the top ``cts_repair.tcl``
                              and the tree hook under tools)
``5_1_grt``                   ``route.mk`` (at the top also both routing hooks under tools)
``5_route``                   none
``6_final``                   at the top ``layer_rc.tcl``
``6_eco``                     SDC, ``eco.tcl`` and the ECO hook under tools
reports, views, exports       their own scripts, and for the top's GDS also the slice's GDS
============================= ==================================================================

The hooks under tools were not prerequisites of any stage before, and the top's report scripts,
which its place target runs each time, no longer count as floorplan inputs. ``eco-gds`` now makes
a file (the ECO variant's ``6_final.gds``), so it is redone only on a change, and it draws its
picture without calling make again.

The stamp's recipe runs under ``make -n`` too, so that ``-n`` shows what a run would redo. A
dry run keeps the stamp that the last real run saw beside the new one (``.kept``) and puts it
back when the change is undone, so that trying a change with ``-n`` leaves no stage to redo.

Runs on the slice
-----------------

The slice ran from an empty build folder with ``make DESIGN=eq_slice NUM_CORES=4 synth place cts
route final views gds`` in 74 s. Then every file of the checkout was touched and the same command
run again. It redid nothing and ran only ``check-views``, which is phony and checks each time::

    make --no-print-directory -f /opt/orfs/flow/Makefile ... run RUN_SCRIPT=.../check_abstract.tcl ...
    PASS pin access: all 200 pins of eq_slice open to the top

    real    0m0.993s

No file under ``build/eq_slice`` changed date but the check's log. The Makefile of the last
commit, asked with ``-n`` after the same touch, lists every stage from synthesis to the picture.

With the setup uncertainty raised from 30 to 35 ps in the functional SDC, ``make -n`` redoes
synthesis and every later stage. The abstract views name the SDC themselves::

    stamp: synth changed: constraints/eq_slice.func.sdc
    stamp: 2_floorplan changed: build/eq_slice/stamps/synth.sha256 constraints/eq_slice.func.sdc
    stamp: 3_3_place_gp changed: build/eq_slice/stamps/2_floorplan.sha256
    ...
    stamp: 4_cts changed: build/eq_slice/stamps/3_place.sha256 constraints/eq_slice.func.sdc
    ...
    stamp: abstract changed: build/eq_slice/stamps/6_final.sha256 constraints/eq_slice.func.sdc
    stamp: final_picture changed: build/eq_slice/stamps/final_export.sha256

Once the SDC was restored, ``make -n`` again listed only ``check-views``. With
``MAX_REPAIR_ANTENNAS_ITER_DRT`` set from 5 to 6 in ``route.mk``, both ``make -n`` and a real run
(43 s) began at global routing, and placement and the clock tree stayed::

    stamp: 5_1_grt changed: flow/eq_slice/route.mk
    stamp: 5_route changed: build/eq_slice/stamps/5_1_grt.sha256
    stamp: route_report changed: build/eq_slice/stamps/5_route.sha256
    stamp: 6_final changed: build/eq_slice/stamps/5_route.sha256
    ...

Restoring ``route.mk`` redid the same stages once more (43 s). ``NUM_CORES=2`` and
``PLACE_DENSITY=0.46`` on the command line each redo the floorplan and every stage after it, and
leave synthesis as it is (``make -n``).

====================================================== ================= =================
Change, slice                                          Redone before     Redone now
====================================================== ================= =================
new checkout, build folder kept                        every stage       none
value in the functional SDC                            synthesis on      synthesis on
``route.mk``                                           global routing on global routing on
``NUM_CORES`` or ``PLACE_DENSITY`` on the command line none              floorplan on
layout dont-use list in the Makefile                   none              floorplan on
====================================================== ================= =================

The top
-------

The top's flow was not run. Its decisions were checked with ``make DESIGN=eq_cluster NUM_CORES=4
synth place cts route final gds eco eco-gds -n`` on the slice's views from the runs above and on
empty stand-ins of the top's outputs, dated in the order of the stages. With nothing changed only
the place target's two reports run, as they always do. Appending a comment line to one input at
a time, and restoring it, gave:

=============================================== ==============================================
Input changed                                   Redone
=============================================== ==============================================
``config.mk`` of the top                        synthesis on
slice's slow view                               synthesis on
slice's LEF                                     floorplan on
``cts_repair.tcl``                              clock tree on
routing hook under tools                        global routing on
``eco.tcl``                                     ECO, its report and ``eco-gds``
slice's GDS                                     the top's GDS and ``eco-gds``
=============================================== ==============================================

Not checked
-----------

The top was judged with ``-n`` only, and no run used ``make -j``. A new kit, stock flow or
openroad build is not seen, since they are keyed by path, so after one the build folder must be
cleared. Flow variables set in the environment instead of on the command line are not keyed
either. ``make gds`` after ``eco-gds`` still writes the DEF from ``6_final`` if only the export
script changed, while the GDS stays the ECO's, as it did before. The sign-off runs both targets
together, so it ends with the ECO's files.
