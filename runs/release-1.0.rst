Release 1.0
===========

Release 1.0 is the commit whose message begins "Release 1.0". Its run starts from a clean clone of
that commit, with an empty build folder, on eight threads:

.. code-block:: sh

   make signoff
   make handoff
   signoff run signoff/eq_slice.toml --release --out build/release/eq_slice
   signoff run signoff/eq_cluster.toml --release --out build/release/eq_cluster

The results of the run follow in the next commit.
