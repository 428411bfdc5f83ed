.. ===========================================================================
.. lanes-32.rst : the top set to 32 lanes, first full pass
.. ===========================================================================

=====================================
32 lanes per engine, first full pass
=====================================

Release 1.0 ran 16 lanes an engine, and an iteration took 5,204 cycles, which
meets only the 5,400 that the specification allows at that lane count. The
locked limit of release 2.0 is 3,000 cycles, so the top's ``LANES`` default
was set to 32 (commit ``f8ba425``). This is an RTL change after the freeze,
made for the throughput target. The function, code, memories, ports, clocks,
modes and latencies did not change.

Function
========

The sign-off command's lock, design, bench, coverage and mutant checks ran on
the RTL of ``f8ba425``. All twelve bench runs passed bit-exact, and the
workload measured 2,900 cycles an iteration.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 173 s
   PASS  coverage     7 of 7 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 756 s
   figures: bench_iteration_cycles=2900 lines 99.8% branches 99.4%
            mutants 28 of 30, control 17 of 20

The parts of one iteration were counted in the sequencer's unit bench
(``tests/decode_control_tb.sv``), which checks that they add up to the
period, and with the demapper's RTL in place of the bench's stand-in.

===========================================  ==========  ==========
Part                                         32 lanes    16 lanes
===========================================  ==========  ==========
Engine operations                            2,304       4,608
Scoreboard stalls                            0           0
Fill, done pulse to first command            1           1
Drain, last command to last posterior write  8           7
Hand-over to the demapper and back           5           6
Demapper, first read to last write           582         582
Total                                        2,900       5,204
===========================================  ==========  ==========

The 576 demapper cycles are 144 reads at one every four steps, and the
demapper's last write comes 6 cycles after its last read slot. The hand-over
is the stop test one cycle after the last write, the registered start pulse,
the demapper's first two steps and the registered done pulse. At 16 lanes the
drain is one cycle shorter and the stop test waits one cycle longer. The
bench's stand-in demapper is 3 cycles slower than the demapper, so the bench
prints 2,903 and 5,207. The survivors of the mutant check are discussed in
``mutants-32.rst``.

Synthesis by module
===================

The whole block grew by 884 um2 of cells, about 8%. The lanes' arithmetic
doubles, but their check-node state does not, because a lane at 32 lanes
holds one row of each page instead of two. The figures are listed in the
following table, from ``make synth_modules`` at both lane counts (cells,
registers and cell area, with the macro wrappers' area being mostly the
macros).

================  ========  ========  ======  ======  =========  =========  ========
Module            Cells 16  Cells 32  Regs    Regs    Area 16    Area 32    Growth
                                      16      32      um2        um2        um2
================  ========  ========  ======  ======  =========  =========  ========
engine_lane       21,291    26,986    4,832   5,696   3,177.8    3,912.9    +735.1
rotator           3,637     3,456     448     896     482.2      562.7      +80.5
minsum_engine     14,024    14,455    6,192   6,370   2,414.6    2,481.5    +67.0
demap_cell        8,505     8,509     1,648   1,648   1,220.6    1,213.6    -7.0
demapper          6,649     6,419     2,525   2,525   1,111.1    1,104.3    -6.9
metric_shadow     4,836     5,253     1,175   1,175   729.2      746.2      +17.0
apb_regs          3,097     3,065     1,197   1,197   524.1      522.5      -1.6
code_table        1,224     1,226     13      13      115.1      115.4      +0.4
decode_control    1,058     1,052     290     289     152.5      152.3      -0.2
result_egress     936       927       294     294     147.0      147.0      0.0
bin_ingress       740       742       348     348     130.8      130.7      -0.1
qlc_ldpc (glue)   3,732     3,746     0       0       200.3      199.7      -0.6
================  ========  ========  ======  ======  =========  =========  ========

Each engine therefore grew by 441 um2 (lanes, rotator and engine control,
split evenly between the two identical engines). The flat synthesis gave
78,479 cells as sign-off counts them, 20,477 registers and 11,601 um2 of
cells, against 72,325, 18,988 and 10,717 um2 at 16 lanes.

Outline and floorplan
=====================

The outline was derived again from the 32-lane netlist at 52% and 3:2
(specification, section 9.1): a core of 320.220 x 213.300 um and a die of
324.540 x 217.620 um, 70,626 um2, inside the goal of 69,500 to 72,000 um2.
Each engine channel was widened by its engine's 441 um2 spread over the core
height at 52%, which is 3.98 um, from 56.052 to 59.994 um after snapping to
the site. The ingress column keeps its 27.594 um, and the east column takes
the rest, 18.922 um against 22.810 um. The band between the macro rows is
2.7 um taller with the core, so the band and the ingress column both grew.

============================  ==============  ==============
Area                          16 lanes, 1.0   32 lanes
============================  ==============  ==============
Ingress column                5,811 um2       5,886 um2
Band between the macro rows   12,206 um2      13,225 um2
Each engine channel           11,805 um2      12,797 um2
============================  ==============  ==============

Placement
=========

The first placement at 32 lanes failed the 32-sink rule on 28 registers, the
copies of the update stage's first-circulant flag, which drove 37 or 38
sinks each.

.. code-block:: text

   FAIL 28 of 2458 layer-control registers drive more than 32 sinks
   info    38 sinks  g_engine\[1\].u_engine.u_first_rep\[0\]$_DFF_P_

At 32 lanes that flag selects a lane's whole initial state, and one copy
served two lanes. It now has one copy a lane at 32 lanes, and the 16-lane
netlist is unchanged. The check then passed with 27 sinks at most, on 2,490
registers.

The placed design with scan flops, clock gates, OCV and uncertainty in had a
WNS of +42.7 ps at SS with the flow's constraints and ideal clocks. The
placement was routed globally once more without saving (``make congestion``):
usage was 16.9%, and 4 routing cell edges were one track over, all in the
middle of the band.

.. code-block:: text

   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
   Total          8160866       1382838           16.94%             1 /  0 /  4

The placed picture with those cells in red is ``qlc_ldpc_placed_32.png``. The
engines fill their channels and reach into the band, the demapper fills the
band, and the channels' lower halves beside the edge and LLR macros are
emptier than the upper halves beside the posterior macros.

First full pass
===============

The first full pass ran on ``f8ba425`` with channels of 59.940 um (the growth
of the netlist before the copy of the flag). It routed with no overflow and
no router violation. The flow's last report gave -5.0 ps at SS, only on paths
from ``scan_en``, which the flow leaves free and which sign-off holds at 0 in
the functional mode and times at 100 MHz in the shift mode. The sign-off
command's parasitics, corners, slack and electrical checks then passed on
this layout.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 899 s
   PASS  electrical   13 of 13 items passed, 899 s
   PASS  slack        36 of 36 items passed, 904 s
   PASS  corners      11 of 11 items passed, 904 s

Setup at SS was +45.2 ps, from the input ``res_tready`` to
``u_egress.issued[1]``, and hold at FF +8.8 ps, from
``u_demapper.post_hold[424]`` to ``post_hold[427]``. No long path in the
rotator or the lanes needed an RTL change, so the RTL was frozen again at
``f8ba425``. The clock check of that run was stopped unfinished.

The channels were then set from the growth of the frozen netlist, 59.994 um
(commit ``07bdf67``). That pass also routed with no overflow and no router
violation, with +23.5 ps between registers at SS in the flow's last report
and -11.0 ps on the ``scan_en`` paths. It went into the recorded sign-off
(``signoff-32-record.rst``).

===========================  ==============  ==============  ==============
Figure                       Placed          First pass      Channels from
                                             (59.940 um)     frozen netlist
===========================  ==============  ==============  ==============
WNS at SS, flow, all paths   +42.7 ps        -5.0 ps         -11.0 ps
WNS at SS, flow, clk_core    -               +49.3 ps        +23.5 ps
data paths
Hold, flow                   -               +8.9 ps         +9.1 ps
Cells                        82,855          90,753          88,385
Cell area                    13,577 um2      14,377 um2      14,220 um2
SLVT share of cells          2.9%            6.1%            3.6%
Router violations            -               0               0
===========================  ==============  ==============  ==============

The placed column is that of the second pass. The negative figures of the
passes are all on ``scan_en`` paths. The clock gates' test enable pins, also
fed from ``scan_en``, had +3.9 ps in the first pass.
