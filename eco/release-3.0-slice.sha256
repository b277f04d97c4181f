# Release 3.0's slice (commit de7d1f6), from the hand-off manifest of its release run: sha256 and
# the file under build/ that make rebuilds it as. Written by hand from that manifest's rows.
b0be0a75d93c8d674fe98675d61a8b95558a2de0cd8481c5ec97987a622eb6bc  build/eq_slice/results/asap7/eq_slice/base/7_spare.odb
03e98d51c93f58898463e22f4c1f5ec3476a1b3eceb5182b6293b6ba9cdbf778  build/eq_slice/results/asap7/eq_slice/base/6_final.odb
6fb7928a97c63c85bf2d0efb9f7daf9e86de96149b00cbd58da91d4b4e6a4585  build/eq_slice/final/eq_slice.def
b3af975bf8556a5e9a441b921bab1917e0670e33247edb6307a8bb9b43f8d3f2  build/eq_slice/final/eq_slice.v
56ac32f9e67d06f9b426e62bd62050f4abda29680ea3b2ac1326df1a90509e26  build/eq_slice/spare_abstract/eq_slice.lef
4cd33ac1453acbbaacd7e5fe4ca8e2bafd7dcc314e271dc19f1b79c406db4f48  build/eq_slice/spare_abstract/eq_slice_slow.lib
28fddba76c599b8f81d33b0c17cc3f141bf714dc2db4c4cf10cbfcbcee6f8472  build/eq_slice/spare_abstract/eq_slice_typ.lib
828c7e0ffd6f8997adfd615370226f8f7296e605610b98b5960a70190e11c346  build/eq_slice/spare_abstract/eq_slice_fast.lib
