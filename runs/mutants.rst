Mutant survivors of the testbench
=================================

The sign-off draws 30 mutants over all modules and 20 more in control logic. After the directed
tests for the earlier survivors (positive saturation read back from every slice, misaligned
accesses beside aligned ones, a write right after ADAPT_EN rises, a first block from random
coefficients, reads around the end of a block, core resets across the first gradient write-back),
the runs of ``--only bench,coverage,mutants`` at commit 9ef3f04 gave:

============= ======= ======= ======= =================================
Configuration Seed    All     Control Survivors
============= ======= ======= ======= =================================
eq_cluster    default 29/30   18/20   28, 102, 105
eq_cluster    2       28/30   16/20   5, 26, 93, 97, 98, 102
eq_slice      default 29/30   19/20   16, 92
eq_slice      2       29/30   19/20   29, 107
============= ======= ======= ======= =================================

Each survivor below was run beside the unmutated cluster in a scratch bench that compared every
output port in every cycle, over all runs and a probe of both resets through every update phase.
No port differed. They stay listed because no test at the ports can catch them.

* ``eq_slice_gradient.sv`` 123 and 124 (busy never clears, or clears late): busy only opens the
  gradient clock gate; the registers behind it are loaded at every phase start.
* ``eq_slice_update.sv`` 134 (the coefficient gate open during reset): only SRAM reads during
  reset, whose data no valid carries, and the initialization rewrites every word.
* ``eq_cluster_funnel.sv`` 68 (the funnel gate open outside reset, closed in reset): the funnel
  registers still load on every edge where a valid moves.
* ``eq_axi_slave.sv`` request_tag (seed 2, 5 and 102): every answer carries the latest request's
  tag, and with resets of the specified length no stale answer reaches a waiting port.
* ``eq_slice_gradient.sv`` 77 (seed 2, 26 and 93): a capture never arrives while snapshots are read.
* ``eq_slice_update.sv`` 98 and 139 (seed 2, 97 and 98): a held tap write rewrites the same value,
  and extra SRAM reads never replace data when it is sampled.
* Slice, default seed, 16: a one-cycle ``grad_valid`` 3 cycles after reset, during the
  initialization, which the slice's port shows and the cluster ignores. Only a bench of the slice
  alone could see it, and the slice's own bench below now catches it.
* Slice, default seed, 92: ``issue_feature`` still counts exactly the 18 features.

Coverage at the same commit is 99.3% of lines and 99.0% of branches at the top and 100% of both
at the slice. The two lines left are the ``default`` arms of the AXI slave's and the update
controller's state case statements, whose spare state codes no port input reaches after reset.

Slice bench and release 1.1
---------------------------

Survivor 16 is a ``fetch_pipe`` that leaves reset holding a funnel or read, so ``grad_valid``
pulses once during the initialization. The interface page allows ``grad_valid`` only a fixed
number of cycles after a funnel or read on ``ctl_in``. ``eq_slice_checker`` learns that number
from the first operation (5 cycles) and then requires ``grad_valid`` in exactly those cycles,
allowing a missing answer only where ``rst_n`` fell in between. A checker bound into the slices
of the cluster's bench would see every operation the top sends, but the sign-off counts a
``bind`` as reaching inside the design and fails its design check on it. The checker therefore
watches the slice in a bench of its own, ``eq_slice_tb``, an extra bench of the slice's
configuration. It sends the initialization after ``rst_n``, reads, writes, funnels with their
applies 7 and 11 cycles behind and resets with reads in flight, and compares ``grad_out`` with
its copy of the coefficients. ``tests/cases/eq_slice_grad_valid_reset.patch`` plants survivor 16,
and the bench then stops at the first pulse::

  BENCH FAIL cycle 25: eq_slice_tb.u_checker: grad_valid high with no funnel or read operation before it

Release 1.1 adds ``GRAD_PEAK`` to the top. Its bench is this one with the ECO's patch. Every run
that completes blocks reads the register after each block and compares it with the model, and
the run ``grad_peak`` adds the extremes of G, a peak below the one before, the peak at the first
and at the last step alone, reads during a block, reads at block ends and both resets.

The runs were made from the project's root, the last two after ``make eco1-source``::

  signoff run signoff/eq_slice.toml --only coverage,mutants
  signoff run signoff/eq_cluster.toml --only coverage,mutants
  signoff run signoff/eq_cluster_eco1.toml --only coverage,mutants
  signoff run signoff/eq_cluster_eco1.toml --only coverage,mutants --seed 2

=============== ======= ===== ======= ======================== ====== ========
Configuration   Seed    All   Control Survivors                Lines  Branches
=============== ======= ===== ======= ======================== ====== ========
eq_slice        default 30/30 19/20   92                       100%   100%
eq_cluster      default 29/30 18/20   28, 102, 105             99.3%  99.0%
eq_cluster_eco1 default 29/30 18/20   28, 102, 105             99.3%  99.1%
eq_cluster_eco1 2       28/30 16/20   5, 26, 93, 97, 98, 102   99.3%  99.1%
=============== ======= ===== ======= ======================== ====== ========

The slice went from 29/30 (survivors 16 and 92) to 30/30. An extra bench does not count at a
release, and with the cluster's bench alone the slice stays at 29/30 and 19/20, with 16 among
the survivors. The cluster's figures and survivors are those of the earlier run, and the ECO's
configuration keeps the same survivors under the same numbers for both seeds. Neither draw of
the ECO's configuration places a mutant in the ``GRAD_PEAK`` logic, so that logic was also
checked with faults planted by hand in the patched copy: the register tied to zero, the block's
peak not cleared at the end of a block, a read counted as a step, the first or the last step
left out, and a negative G compared without its sign. The first fails ``workload``,
``stride64``, ``full_scale``, ``adapt`` and ``grad_peak`` (the other runs' blocks peak at 0), and
``grad_peak`` fails on each of the others. The lines left uncovered at the top are still the two
``default`` arms, at other line numbers in the patched copy.

No new survivor remains.

Release 2.0
-----------

Release 2.0 adds clock gates on the slice's window delay, the stations' command copies, the
centre command register and the ``GRAD_PEAK`` registers, and the bench is the one of release 1.1.
The release 2.0 run (``make signoff``, default seed) gave:

=============== ======= ===== ======= ======================== ====== ========
Configuration   Seed    All   Control Survivors                Lines  Branches
=============== ======= ===== ======= ======================== ====== ========
eq_slice        default 30/30 18/20   92, 102                  100%   100%
eq_cluster      default 30/30 18/20   102, 105                 99.3%  98.6%
=============== ======= ===== ======= ======================== ====== ========

With ``--release`` the slice's own bench does not count, and survivor 16 (``grad_valid`` pulsing
once during the initialization) stays as in release 1.1, so the slice is at 29/30 there. The
slice's survivor 102 is new. It holds the window delay's clock gate open (``gradient_busy``
stuck at 0 in its enable), which clocks the delay line in every cycle as release 1.1 did. The
delay line is read only by captures, and with the gate working it has shifted in each of the four
cycles before every capture, because no capture falls in the gradient phase and the phase after it
is over 150 cycles long. Both versions therefore write the same snapshots, and no port can tell
them apart. We did not run this mutant beside the unmutated design in a scratch bench, as for the
survivors above; the equivalence rests on this reasoning. The cluster's 102 and 105 are survivors
of the list above under the same numbers.

The top's new uncovered branch is the hold branch of the ``GRAD_PEAK`` registers
(``eq_update_ctrl.sv`` 293): their clock gate passes an edge only in reset, at a block's end or
with an apply, so the branch that keeps their value never runs. The other uncovered lines are the
two ``default`` arms, as before.

Release 2.1
-----------

Release 2.1 changes no RTL. Its run (``make signoff``, default seed) gave the same draws and
survivors as release 2.0: the slice 30/30 and 18/20 (92 and 102), the top 30/30 and 18/20 (102 and
105).

The slice's survivor 102 has now been run beside the unmutated cluster in the side-by-side bench
of ``tests/beside/`` (``tools/beside.sh tests/beside/eq_slice_102.toml``). The mutant is written
from ``rtl/`` at run time: ``!gradient_busy`` becomes ``!1'b0`` in ``rtl/eq_slice.sv`` line 47,
the operand that the sign-off's ``mutated.v`` ties to 0, so the window delay's clock gate passes
every edge. Every output port of the two clusters was compared in every cycle:

======================================== =============== ===================
Run                                      Cycles compared Result
======================================== =============== ===================
workload                                 15,074          no port differed
stride64                                 41,275          no port differed
core_reset                               25,257          no port differed
axi_reset                                6,997           no port differed
both_resets                              5,348           no port differed
reset_sweep                              20,751          no port differed
phases                                   57,947          no port differed
full_scale                               65,963          no port differed
adapt                                    73,073          no port differed
xcheck                                   2,939           no port differed
grad_peak                                69,641          no port differed
reset probe, S = 1, 843 resets           6,180,523       no port differed
reset probe, S = 64, 270 resets          5,783,789       no port differed
======================================== =============== ===================

The probes assert ``rst_n``, ``axi_rst_n`` or both for 16 cycles at chosen cycles of every update
phase, with register reads going on, and read the registers and one slice's coefficients back
after each release. The runs do reach the mutation: the delayed window that the snapshots take
differs between the two copies in many cycles (23,180 samples in ``workload``), while the snapshot
data that the gradient reads back never differs. Mutant 102 therefore stays a survivor, now with
this run behind it. The bench was seen to catch differences: mutant 19 (the slicer's upper
saturation test inverted) differs in all 13 runs, and mutant 103 (``rmw_write`` without
``rmw_busy``) in ``core_reset`` and both probes.

The simulation is four-state from unknowns, so a difference hidden behind X on both copies would
not show, and the probes aim at chosen cycles with one reset length. The bench reads the reference
copy's update state to time its resets, which is a reach inside the design that the sign-off's own
benches may not make, so it is a tool of ours beside the sign-off and not an extra bench.

The hold branch of the ``GRAD_PEAK`` registers (``eq_update_ctrl.sv`` 293) is not unreachable, as
the release 2.0 section said: the registers' clock gate passes every edge while ``scan_en`` is 1.
``tb/eq_cluster_scan_tb.sv``, an extra bench of the top's configuration, runs one short block,
holds ``scan_en`` at 1 for 16 idle cycles and reads ``GRAD_PEAK``, ``BLOCKS`` and the settings
back unchanged. It failed on scratch copies of the RTL whose hold branch clears the register or
adds to it and on one whose ``BLOCKS`` clears. With it the top's branch coverage is 212 of 214
(99.1%) in ``make signoff``. At a release only the locked bench counts, so the figure there stays
98.6%. The two arms left are the ``default`` arms of the AXI slave's and the update controller's
state case statements. The bench holds only for the RTL: on the netlist with scan flops the same
pulse shifts the chains and overwrites the registers. In the RTL a ``scan_en`` pulse also reloads
the coefficient registers through their open gates, so the bench keeps the input at zero and
checks only that ``eq_out`` stays at 0.

Release 6.0
-----------

Release 6.0 adds the master port (``eq_axi_forward``) and the slave's hop decode. The cluster's
bench keeps every access at hop count 0 and ties the master port's inputs low, as the last cluster
of a lane has them, so it reaches the new logic only through its checks that no ``m_axi`` valid
ever rises and that ``axi_rst_out_n`` follows ``axi_rst_n``. The lane's bench
(``tb/eq_lane_tb.sv``), a third bench of the top's configuration, joins four clusters and
forwards every kind of access through them.

A first run with seed 2 left one survivor in the new logic: 5, the forwarder's ``response[0]``
stuck at 0. No cluster ever answers with bit 0 of a response set (OKAY is 00 and SLVERR 10), and
the last cluster's master port has its inputs tied low, so four real clusters cannot show it. The
lane's bench gained the run ``responder``, in which a slave of the bench (``tb/eq_axi_responder.sv``)
takes cluster 1's place at seam 1, answers with all four response codes and random data, and takes
the address and the data of a write at different edges with its readies and responses held back.
It fails on the mutant at the first write answered EXOKAY::

  BENCH FAIL cycle 630: cluster 1 offset 0x004: the response at seam 1 (EXOKAY, 0x00000000) differs from the one at the first cluster (OKAY, 0x00000000)

The runs of ``signoff run signoff/eq_cluster.toml --only lock,design,bench,coverage,mutants``
with the final benches, seeds 2 and 3 with ``--seed``, and of the slice's configuration gave:

=============== ======= ===== ======= ============================ ====== ========
Configuration   Seed    All   Control Survivors                    Lines  Branches
=============== ======= ===== ======= ============================ ====== ========
eq_cluster      default 30/30 17/20   101, 105, 108                99.4%  99.2%
eq_cluster      2       28/30 17/20   25, 29, 95, 99, 100          99.4%  99.2%
eq_cluster      3       26/30 18/20   6, 16, 20, 24, 90, 94        99.4%  99.2%
eq_slice        default 30/30 18/20   92, 102                      100%   100%
=============== ======= ===== ======= ============================ ====== ========

The default draw places five mutants in ``eq_axi_forward.sv``. 12 (``wvalid`` stuck at 1) and 91
(``m_axi_awvalid`` inverted) fail the cluster's bench, which sees a valid on the last cluster's
master port, 111 (``done`` in every cycle without a write response) fails every forwarded access
of the lane, and 109 (``awvalid`` stuck at 1 in the clock gate's enable) was proved to change no
output. 101 leaves ``rready`` out of the reset. From a start of all ones the master port then
holds ``m_axi_rready`` high until its first forwarded read, which AXI allows and no port rule of
the specification forbids, so no two-state run can fail on it. The four-state check does: its
``m_axi_rready`` stays unknown after reset, and ``tests/cases/eq_axi_forward.unreset.sv``, the
check's bad case, holds this fault with the rest of the handshake state. Seed 2 places one mutant
in the forwarder, 5, which the run ``responder`` catches, and seed 3 one, 1 (``awvalid`` never
raised), which every forwarded write catches. The slave drew fifteen mutants over the three
seeds, and only 25 survives.

The other survivors lie outside the new logic. 105 is ``eq_slice_update.sv`` 134, 99 and 100 its
lines 98 and 139, 90 and 108 ``eq_cluster_funnel.sv`` 68, 25 the reset value of the slave's
``request_tag``, and 29 and 95 ``eq_slice_gradient.sv`` 77, all listed above for release 1.0. Of
seed 3's, 16 releases the core reset's synchronizer one ``clk`` edge early, which the
initialization's window of 72 to 88 cycles absorbs, and 94 opens the clock gate of a station's
data registers in every cycle, whose extra loads nothing reads: the slice takes ``bcast_in`` only
with an apply or a write, and the funnel takes a lane only with its valid. 6, 20 and 24 are in
the slice's gradient (a cross pair's first channel, the snapshot enable and the hold of a
read-modify-write) and were not examined for this release.

Coverage with all three benches is 621 of 625 lines and 240 of 242 branches, the two ``default``
arms as before. At a release only the cluster's own bench counts, and it leaves the forwarder and
the slave's forwarding state unreached: 93.0% of lines and 90.5% of branches (94.9% and 94.2% with
the scan bench, which does not count there either). The forwarder's mutants then count as
survivors too, as 111 did in a run without the lane's bench.
