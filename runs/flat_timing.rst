Flat timing closed at the ports
===============================

Flat timing reads both routed levels, with the sign-off's netlists and extracted parasitics of
each, in one session for each mode and corner (``make check-flat``). Between registers it has met
in every run. At the ports it missed by a few picoseconds, because its port budgets count from
the mean clock arrival over the registers of both levels, and the top's own sign-off from the
mean of the top's flops. The chip times the cluster flat, so the flat reference is the one that
holds (specification, section Port budgets), and the design was changed to meet it.

Before
------

On the layout with the new power grid (runs, the top's power grid sized for the workload) the top
signed off with +10.2 ps of setup at SS and +4.1 ps of hold at FF, and flat timing missed once in
each direction::

    FAIL setup func SS: WNS -0.4 ps (between registers 24.4 ps, at the ports -0.4 ps), TNS -0.4 ps, 1 failing endpoints
         func SS: clk port budgets count from 381.5 ps here, +7.4 ps from the top's own flops
    FAIL hold func FF: WNS -0.5 ps (between registers 10.8 ps, at the ports -0.5 ps), TNS -0.5 ps, 1 failing endpoints
         func FF: clk port budgets count from 215.4 ps here, +8.3 ps from the top's own flops

The setup miss is ``overlap_in[31]`` into ``u_samples.west_word[31]``. In the top's own timing at
SS the path has 9.1 ps. The input budget is 650 ps from the reference, and the data then pass an
input buffer and five hold buffers (about 230 ps in all), which the route stage's hold repair put
there for the -50 ps minimum delay. The west register's clock arrives 57 ps before the reference,
and that early clock costs the path most of its time. The wire from the pin is short. The flat
reference lies another 9.5 ps later for this path, so it misses there.

The hold miss is ``overlap_out[12]``, driven from the overlap register through an output buffer,
with 5.1 ps in the top and 5.6 ps less in the flat design. The next endpoint, ``overlap_out[36]``,
had 5.9 ps in the top.

Fix
---

The top's ECO stage (``make DESIGN=eq_cluster eco``, ``flow/eq_cluster/eco.tcl``) now gives the
port paths margins beyond the 3 ps it keeps elsewhere: 12 ps of setup on every path from an input
port, by swapping the path's own RVT buffers to LVT while hold stays above 3 ps, and 8 ps of hold
on every output, by a delay cell on the net of the port's buffer while setup stays above 3 ps. A
first version took the output ports to 12 ps as well. It put delay cells on seven outputs whose
hold was 9.5 to 11.2 ps already, and the slowest of them then missed setup by 0.5 ps at SS, because a
delay cell costs about twice its hold gain in setup. A second version stepped the output buffer
down in drive in place of a delay cell. The smaller cells were placed and routed anew, and the
hold of two outputs fell instead of rising (5.1 to 3.0 ps), so that version was dropped as well.

The ECO repaired 14 endpoints in one round: twelve ``overlap_in`` paths got one LVT buffer each
(setup 8.5 to 12.0 ps before, 16.8 to 22.0 ps after, hold at least 7.1 ps), and
``overlap_out[12]`` and ``overlap_out[36]`` one delay cell each (hold 16.3 and 16.9 ps, setup 16.1
and 17.5 ps). It left no router marker.

After
-----

============================== ======= ======= ======== ========
Flat timing, worst slack (ps)  func SS func FF shift SS shift FF
============================== ======= ======= ======== ========
setup, before                  -0.4    +152.6  +682.0   +844.8
setup, after                   +2.7    +152.6  +682.0   +844.8
hold, before                   +31.0   -0.5    +31.0    +9.6
hold, after                    +31.0   +3.9    +31.0    +9.6
setup between registers, after +24.4   +505.0  +8,977.1 +9,495.5
hold between registers, after  +34.2   +10.8   +34.2    +10.8
============================== ======= ======= ======== ========

The worst paths after the ECO, the same in the release 1.0 run:

======== ========= ========= ====================================================================
Mode     Check     Slack     Worst endpoint
======== ========= ========= ====================================================================
func     setup SS  +2.7 ps   ``u_samples.west_word[27]`` from ``overlap_in[27]``, which had 12.1 ps
                             in the top and so needed no repair
func     hold FF   +3.9 ps   ``overlap_out[28]`` from the overlap register
shift    setup SS  +682.0 ps the ``rst_n`` synchronizer's reset pin, under its 1,000 ps maximum
                             delay
shift    hold FF   +9.6 ps   ``u_axi.data[29]`` from ``s_axi_wdata[29]``
======== ========= ========= ====================================================================

Shift mode does not change, because its paths have tens of picoseconds in both views.
