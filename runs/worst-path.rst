.. ===========================================================================
.. worst-path.rst : worst setup path, releases 1.0, 2.0 and 2.1
.. ===========================================================================

=========================================
Worst setup path, releases 1.0, 2.0, 2.1
=========================================

The worst register-to-register setup path of every release is the posterior
update of a lane (``engine_lane``), from ``rnew_parity`` through the sign
select, the full adders of ``p_sum`` and the saturation into a bit of
``p_new``. The lane's RTL is the same in all releases. Release 1.0's worst
setup figure, +78.9 ps, is an input path (``res_tready`` to
``u_egress.out_data[33]``), and its worst path between registers is
+80.4 ps. The register paths therefore lost 48.2 ps from 1.0 to 2.0, while
the two sign-off worst figures differ by 46.6 ps.

All figures are for the functional mode at SS, from the release sign-offs
of 1.0 (``1281d89``) and 2.0 (``5bf3bda``) and the sign-off of the 2.1
candidate. The paths were timed again in OpenROAD with each sign-off
session's Liberty files, database, SS extraction and settings and the
committed ``func.sdc``. This gave the sign-off worst slacks to the last
digit (+78.9474, +32.2530 and +18.7684 ps) and the first three paths of
every path group. Wire lengths are routed lengths in the sign-off DEF, and
wire capacitance is the net's total in the extraction.

Stages of the two worst paths
=============================

The release 1.0 path runs in ``g_engine[0].u_engine.g_lane[4]`` from
``rnew_parity`` to ``p_new[0]`` (+80.4 ps). Cell names leave out
``_ASAP7_75t``, and stage 1 is the launch register.

==  =========  =======  ===========  ========  ========  ========  ========  ========
#   Cell       Fan-out  Slew in, ps  Load, fF  Wire, fF  Wire, um  Wire, ps  Cell, ps
==  =========  =======  ===========  ========  ========  ========  ========  ========
 1  SDFHx1_L         6         30.7      7.04      3.42      27.4       3.1      99.1
 2  XOR2x2_SL        6         80.7      7.25      0.59       4.4       0.3      62.3
 3  XNOR2x1_L        1         45.8      1.95      0.17       1.4       0.2      32.7
 4  FAx1_L           1         44.6      1.48      0.02       0.2       0.1      29.7
 5  FAx1_L           1         45.0      1.74      0.29       2.1       0.2      44.4
 6  FAx1_L           1         76.2      1.71      0.25       2.2       0.2      41.0
 7  FAx1_L           1         55.4      1.43      0.81       3.5       0.2      43.6
 8  INVx1_SL         1         70.0      2.31      0.54       3.4       0.5      20.7
 9  FAx1_L           1         35.8      2.44      0.67       5.1       0.4      48.3
10  FAx1_L           3         88.5      2.27      0.38       1.8       0.2      41.7
11  OA332x1_L        4         61.8      6.48      4.24      24.2       0.7      80.2
12  AO32x1_L         1         70.8      0.72      0.19       1.1       0.1      49.4
13  OR3x1_L          1         17.2      9.32      8.79      51.1       6.2      71.7
==  =========  =======  ===========  ========  ========  ========  ========  ========

The release 2.0 path runs in ``g_engine[1].u_engine.g_lane[19]`` from
``rnew_parity`` to ``p_new[4]`` (+32.3 ps). Stage 13 is passed through its
sum output, the other full adders through their carry outputs.

==  =========  =======  ===========  ========  ========  ========  ========  ========
#   Cell       Fan-out  Slew in, ps  Load, fF  Wire, fF  Wire, um  Wire, ps  Cell, ps
==  =========  =======  ===========  ========  ========  ========  ========  ========
 1  SDFHx1_L         5         30.2      7.02      4.21      27.0       3.2      98.9
 2  AND2x2_L         2         80.5      1.48      0.32       1.7       0.1      41.6
 3  INVx1_SL         1         16.0      0.62      0.05       0.3       0.0       9.0
 4  OA21x2_SL        5         12.1      4.39      0.32       2.4       0.4      29.1
 5  XOR2x2_L         1         31.3      1.58      0.13       0.8       0.1      35.1
 6  FAx1_L           1         16.9      1.83      0.05       0.3       0.1      37.5
 7  FAx1_L           1         80.0      1.49      0.04       0.3       0.1      34.4
 8  FAx1_L           1         50.0      0.64      0.03       0.2       0.0      33.5
 9  INVx1_SL         1         54.2      1.55      0.10       0.8       0.1      15.3
10  FAx1_L           1         25.9      1.85      0.08       0.6       0.1      40.2
11  FAx1_L           1         76.1      1.82      0.05       0.3       0.1      36.6
12  FAx1_L           1         53.4      1.83      0.05       0.4       0.1      45.3
13  FAx1_L           3         74.9      1.89      0.23       1.5       0.1      85.4
14  INVx1_L          5         73.0      2.81      0.43       2.2       0.2      38.5
15  AO21x1_L         5         51.5      3.14      0.52       3.0       0.3      38.3
16  INVx1_L          2         43.9      1.68      0.12       0.6       0.1      20.0
17  AO32x1_L         1         25.5      0.69      0.08       0.7       0.1      35.1
18  INVx1_SL         1         17.5      7.99      7.46      43.2       4.6      41.2
==  =========  =======  ===========  ========  ========  ========  ========  ========

Parts of the slack
==================

The parts of each path's slack are listed in the following table, in ps.
The skew is the capture arrival less the launch arrival plus the
reconvergence credit. The last row was timed with the path's SLVT cells
replaced by their LVT versions. The third column holds the 1.0 path's
registers in the 2.0 layout. Lane 19 does not exist at 16 lanes, so the
fourth column holds engine 1's worst lane in release 1.0 from
``rnew_parity`` to ``p_new[4]`` (lane 2).

==========================  ==========  ==========  ===========  ==============
Part                        1.0 worst   2.0 worst   1.0 path in  2.0 path in
                                                    2.0          1.0 (lane 2)
==========================  ==========  ==========  ===========  ==============
Launch clock arrival        314.4       314.6       314.2        317.4
Capture clock arrival       263.9       270.7       267.9        270.1
Reconvergence credit        25.3        27.3        33.4         26.1
Skew                        -25.2       -16.6       -13.0        -21.2
Clock to output             99.1        98.9        80.9         88.7
Logic cells, full adders    12, 6       17, 7       17, 7        12, 6
Logic delay                 565.8       616.1       596.6        503.0
Wire delay                  12.2        9.9         3.5          8.3
Setup time (data edge)      25.3 (v)    34.3 (^)    18.0 (v)     35.2 (^)
Uncertainty                 25.0        25.0        25.0         25.0
Routed wire, um             127.7       86.0        51.7         80.2
SLVT cells                  2           4           5            0
Slack                       +80.4       +32.3       +96.0        +151.6
Slack, SLVT swapped to LVT  +61.9       +10.0       -            -
==========================  ==========  ==========  ===========  ==============

The same registers did not get slower. Lane 4's ``p_new[0]`` in release 2.0
has 17 logic cells where it had 12, and still gained 15.6 ps, because the
net into its register is 9 um long instead of 51 um (D slew 26 ps against
93 ps) and ``rnew_parity`` drives 3 loads instead of 6.

All posterior update ends
=========================

Every ``p_new`` register of both releases was timed by its worst path (224
ends at 16 lanes, 448 at 32). Their medians are listed in the following
table, in ps unless a unit is given.

==========================  ==========  ==========
Median over all ends        1.0         2.0
==========================  ==========  ==========
Slack                       165.8       104.6
Logic cells                 12          15
Full adders                 6           7
Logic delay                 495.1       564.2
Wire delay                  7.7         8.1
Skew                        -18.7       -17.8
Setup time                  31.8        29.7
==========================  ==========  ==========

The median slack of every ``p_new`` bit fell, by 28 to 77 ps, so the loss
is not one lane's placement. All 17 logic cells of the 2.0 worst path stand
in the synthesised netlist with the same function and size (four changed Vt
in the layout). On the 1.0 worst path the layout's repair had added the
first gate (``remap6267``) and resized the XNOR2 after it.

Cause
=====

The loss is logic depth from synthesis. The worst register path of release
2.0 has 17 logic cells with 7 full adders (the last one through its 85.4 ps
sum output), where that of release 1.0 has 12 cells with 6 full adders. This
costs 50.25 ps of logic delay, although each 2.0 cell is faster on average
(36.2 ps against 47.2 ps, mean input slew 46 ps against 58 ps). The 2.0
path ends on a rising data edge, whose setup time costs 9.04 ps more.
Skew (+8.55 ps), wires (+2.37 ps, 86 um routed against 128 um) and clock to
output (+0.21 ps) work in 2.0's favour, which leaves the loss of 48.16 ps.
Vt is not the cause, since the SLVT cells give the 2.0 path 3.8 ps more than
the 1.0 path. Over all 448 ends the median path has 3 more cells, 1 more
full adder and 69 ps more logic delay, while wires, skew and setup stay
within 3 ps of release 1.0. The lane's RTL did not change, so the deeper
structure is synthesis's mapping of the same adder in the 32-lane netlist.

Release 2.1 and the spare-cell islands
======================================

The worst setup path of release 2.1 (``710cbcf``, 76 islands of 19 spare
cells fixed at the floorplan) runs in lane 19 of engine 1 from
``rnew_parity`` to ``p_new[0]`` (+18.8 ps). A second 2.1 layout of the same
netlist, with islands that differ only west of x = 223 um, gives it
+32.2 ps. Its stages are as follows.

==  ==========  =======  ===========  ========  ========  ========  ========  ========
#   Cell        Fan-out  Slew in, ps  Load, fF  Wire, fF  Wire, um  Wire, ps  Cell, ps
==  ==========  =======  ===========  ========  ========  ========  ========  ========
 1  SDFHx2_SL         5         30.8      9.97      6.80      41.7       4.4      79.8
 2  NAND2x1_SL        3         65.2      2.83      0.52       3.7       0.2      36.9
 3  OA21x2_SL         6         50.7      7.59      1.53       9.5       1.2      40.4
 4  XOR2x2_L          1         46.2      2.04      0.59       3.7       0.3      39.5
 5  FAx1_L            1         19.6      1.81      0.03       0.3       0.1      38.0
 6  FAx1_L            1         77.3      2.13      0.67       4.9       0.5      39.2
 7  FAx1_L            1         57.9      2.10      0.32       1.9       0.2      51.6
 8  FAx1_L            1         82.0      2.35      0.89       3.7       0.3      41.7
 9  FAx1_L            1         61.6      1.35      0.73       3.7       0.2      44.2
10  INVx1_SL          1         68.2      1.50      0.05       0.3       0.1      15.9
11  FAx1_L            1         28.9      1.99      0.21       1.4       0.2      42.5
12  FAx1_L            2         76.7      2.30      0.25       1.6       0.2      95.3
13  OAI21x1_SL        6         86.8      3.75      0.57       3.0       0.1      41.5
14  AO221x1_SL        2         64.0      1.44      0.29       1.7       0.1      41.6
15  INVx1_SL          1         24.5      0.74      0.21       0.9       0.1       8.6
16  OR3x1_L           1         12.8     10.30      9.77      45.5       7.2      74.6
==  ==========  =======  ===========  ========  ========  ========  ========  ========

The parts of its slack are listed in the following table, in ps, with the
registers of each worst path in the other release.

==========================  ==========  ==========  ===========  ===========
Part                        2.0 worst   2.1 worst   2.0 in 2.1   2.1 in 2.0
==========================  ==========  ==========  ===========  ===========
Skew                        -16.6       -16.9       -17.0        -17.8
Clock to output             98.9        79.8        79.8         98.9
Logic cells, full adders    17, 7       15, 7       14, 7        16, 7
Logic delay                 616.1       651.3       632.3        566.4
Wire delay                  9.9         15.4        14.0         5.3
Setup time (data edge)      34.3 (^)    25.7 (v)    36.4 (^)     26.1 (^)
Last net, um                43.2        45.5        39.4         8.4
Islands within 10 um        0           3           4            0
Slack                       +32.3       +18.8       +28.5        +93.5
==========================  ==========  ==========  ===========  ===========

The worst path lost 13.5 ps. Logic costs 35.3 ps and wires 5.6 ps more,
while the SDFHx2 SLVT launch register saves 19.1 ps and the falling data
edge 8.6 ps of setup. The loss is in ``p_new[0]``, whose register was placed
39 um further north than in 2.0, so its OR3x1 takes 74.6 ps to drive a
45.5 um net. All seven ``p_new`` registers of lane 19 now stand 36 to 57 um
from their logic (four within 10 um in 2.0), and the logic is spread over
5 by 5 um instead of 1.5 by 5 um.

The nearest of the three islands within 10 um (gap between outlines) is
3.8 um from the ``p_new[0]`` register, the others 7.5 um or more from any
path cell. Every data net is routed within 1.25 times its half-perimeter
(the last one in 45.5 um against 45.0 um, across two islands). The engine
channels hold 22 and 19 islands, 0.39 % and 0.34 % of their area. Of the
448 ``p_new`` ends, those with a path cell within 2 um of one island changed
from 2.0 by a median of +1.9 ps (-7.7 ps in the second layout), the others
by +7.0 ps (+0.7 ps), and the 25 near two or more gained about 20 ps.

The islands therefore do not act on this path directly, and cost about 5 to
8 ps where one stands next to a path. The loss comes from synthesis and
placement. With the same RTL, the 2.1 netlist differs from that of 2.0 in
the fan-in cone of every ``p_new`` register (lane 19's ``p_new[0]``: 36
cells and 14 full adders, against 39 and 14). The islands, fixed before
global placement, change the placement everywhere, and that share cannot be
told from the 13.4 ps between the two 2.1 layouts.

The released layout
-------------------

Release 2.1 (``3f22731``) has release 2.0's pins and 77 islands, a third
layout of the same netlist. Its worst setup path runs in lane 24 of engine
0 from ``rnew_parity`` to ``p_new[4]`` (+14.6 ps at SS,
``signoff-21-record.rst``), the same kind of path, 4.2 ps below the
candidate studied above and 17.7 ps below release 2.0. Its stages were not
compared one by one; the spread of the three 2.1 layouts (+14.6, +18.8 and
+32.2 ps) is that of placement.

Not measured
============

* Why synthesis maps the adder one full adder deeper at 32 lanes was not
  traced, and one lane was not synthesised alone.
* Cell size was compared by the masters only (x1 and x2 on both paths), and
  slew only by each stage's input slew. No what-if was timed for either.
* Only the functional mode at SS was timed, and congestion near the paths
  was not looked at.
* No 2.1 layout without islands was made, and why lane 19's ``p_new``
  registers moved north was not traced.
