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
  alone could see it.
* Slice, default seed, 92: ``issue_feature`` still counts exactly the 18 features.

Coverage at the same commit is 99.3% of lines and 99.0% of branches at the top and 100% of both
at the slice. The two lines left are the ``default`` arms of the AXI slave's and the update
controller's state case statements, whose spare state codes no port input reaches after reset.
