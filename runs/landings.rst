SRAM supply landings of the slice
=================================

In releases 1.0 to 2.0 the top's DRC failed rule M4.W.3 inside every slice (2,086 markers in
releases 1.0 and 1.1, 1,978 in release 2.0), while the slice's own DRC passed on the same GDS.
Every marker lay on an M4 shape of the slice's own power grid: the landing of an M4-to-M5 via where
a 0.216 um M5 strap crosses an SRAM supply pin (``add_pdn_connect -grid sram -layers {M4 M5}``).
The grid generator sizes that landing to the pin, 0.216 x 0.096 um. The deck forbids an M4
vertical width that is an even multiple of M4's 24 nm minimum width. At the slice the sign-off
draws the SRAM's pin over the landing and the two merge, but at the top it does not draw the pins
of an SRAM inside a hardened slice, so each landing stood alone and failed.

Choice of landing
-----------------

The via (``via4_5_216_96_2_1_250_58``) has two cuts of 0.216 x 0.024 um, 34 nm apart, which is
where the grid generator put them and what we keep. We ran the kit's deck on each candidate alone
and on a stand-in for the SRAM's pin (``make landing-trial``, which writes the shapes at run time):

================================================= ================ ============
Candidate                                         alone            on the pin
================================================= ================ ============
release 2.0: 0.096, two cuts                      M4.W.3           clean
0.094 centred, two cuts                           clean            clean
0.090 centred, two cuts                           clean            clean
0.120 centred, two cuts                           clean            M4.AUX.3
0.120 from the pin's lower edge, two cuts         V4.M4.EN.1       M4.AUX.3
0.072 from the pin's lower edge, lower cut only   V4.M4.EN.1       clean
0.072 from the pin's lower edge, one centred cut  clean            clean
0.072 centred, one centred cut                    clean            clean
================================================= ================ ============

An odd multiple of 24 nm inside the pin cannot hold two cuts. 0.072 um is shorter than the two cuts
with the deck's 33 nm cut spacing between them (81 nm), and 0.120 um stands out of the pin, so
the merged M4 bends where it meets the pin (M4.AUX.3). A single cut in a 0.072 um landing is
legal, but it halves the cuts per landing. We kept both cuts and trimmed the landing by 1 nm at
each end, to 0.216 x 0.094 um, centred in the pin. It passes every rule that the deck runs, alone
and on the pin. Its edges leave the 24 nm grid that the slice keeps elsewhere. The deck's grid
rules (M4.AUX.1) are switched off, and the technology LEF's M4 width table, which the router
applies to signal wires, already held neither 0.096 nor 0.072 um.

The trim is a step right after the grid is built (``flow/eq_slice/landings.tcl``, sourced from the
slice's post-grid hook). It finds each grid via whose M4 exactly covers the height of an SRAM
supply pin, checks that the via serves no other place, and lowers its bottom enclosure from 7 to 6
nm, so the via keeps its name, cuts, M5 and places. ``make DESIGN=eq_slice landings`` reads the
landings from a database.

Before and after
----------------

========================================= ========================== ==========================
Figure                                    Release 2.0                Release 2.1
========================================= ========================== ==========================
landing                                   0.216 x 0.096 um           0.216 x 0.094 um
landings per SRAM, cuts per landing       560, 2                     560, 2
M4 enclosure of the cuts, y               7 nm                       6 nm
slice static drop, VDD / VSS              0.091% / 0.119%            0.091% / 0.119%
top static drop, VDD / VSS                1.173% / 1.157%            1.173% / 1.157%
top DRC, M4.W.3 markers                   1,978                      0
top DRC, markers of rules that stock      296,496                    296,496
blocks break too (not judged)
========================================= ========================== ==========================

The release 2.0 column comes from its release run, the release 2.1 column from the release 2.1 run
(runs, release 2.1). The landings are read from each run's final database
(``make DESIGN=eq_slice landings``). Both runs checked the same 162 of the top's 810 DRC windows,
which the sign-off draws from its default seed. A run with ``--seed 2`` on the trial layout, which
is byte-equal to the release's, checked another draw of 162 and passed too (296,285 markers of
stock rules, not judged). The stock-rule markers that lie on M4 or V4 (M4.S.3 to M4.S.5 and
V4.M5.AUX.2) are the same in both releases, place for place, so the trim added none.

Only the metal changed
----------------------

``make check-metal-only`` rebuilds both levels of release 2.0 from commit de40412 in a folder of
its own and compares them with the current build. The rebuilt release 2.0 came out byte-equal to
the release 2.0 run (same DEF and netlists).

* The sign-off's ``[frozen]`` check (``signoff/eq_slice_metal.toml``) holds the netlist, placement,
  base layers, clock tree, pins, outline and every routing and cut layer but M4 and V4: 24 of 24
  items passed, no cell added, removed, resized or moved, no net rerouted. The check compares vias
  by name and place, so a trial with M4 and V4 named too also passed. It cannot see a via whose
  definition changed under the same name, which is why the XOR below is needed.
* The GDS of the two slices differ on one of their 30 layers, M4 (40/0): 3,360 strips of 0.216 x
  0.001 um (0.73 um2 in all), 1,120 inside each SRAM's outline, two for each landing.
  ``scripts/gds_xor.py`` fails on any difference on another layer or outside the SRAMs; its
  self-test (18 cases) runs first and in CI.
* The slice's netlist, LEF and three Liberty views, and the top's DEF and netlist, are byte-equal.
  The slice's DEF differs in one line, the via's definition (``ENCLOSURE 0 7 0 0`` became
  ``ENCLOSURE 0 6 0 0``). The slice's SPEF of the flow's final report is byte-equal as well, so the
  trim reaches no signal net's parasitics.

Nothing else moved.
