.. ===========================================================================
.. clock-trunk.rst : SRAM clock lead at FF, trunk and chains
.. ===========================================================================

==============================
SRAM clock lead at FF
==============================

The own check ``clock_tree`` failed on the M5-grid layout: four SRAM clocks led
the registers' mean early arrival at FF by less than the specification's 45 to
75 ps.

Cause
=====

Every SRAM chain hung on one star net from a root buffer at the clock port,
and each chain's buffers stood on a straight line from the root, so the root
net ran out to every chain's first buffer across the die. Its slew was about
300 ps in a trial, and lines that crossed a macro were moved by legalisation,
by up to 28.9 um. Already at the tree stage the best chains gave only 0.7 to
18 ps of lead on ``u_post[1]`` to ``u_post[3]``. Mending the root alone was not
enough. The registers' mean early arrival at FF is about 150 ps, and the
fastest buffered path from the port to the pins of ``u_post[2]`` and
``u_post[3]``, about 290 um away, arrives at about 112 ps, so their lead could
not exceed about 33 ps with LVT buffers and 40 ps with SLVT.

Fix
===

The SRAM root now stands beside the register tree's first cell. A trunk runs
east along the central band with a buffer at least every 100 um, and each
macro's chain leaves the trunk where it passes the macro's pin edge and runs
along the channel to the pin. The chain's length (1 to 7 buffers after the
first) and threshold voltage are chosen per macro for an advance of 64 ps,
4 ps above the middle of the range, because the near macros drifted by about
4.5 ps between the tree stage and the routed layout. The register tree waits
behind one BUFx4 at its root (about 13 ps at FF, 24 ps at SS).

Two trials failed. Wide wires on the trunk were thinned back by the router at
three times the width, and at five times the extraction gave them normal
resistance, so the far leads stayed at 32 to 35 ps. Two buffers at the tree
root with LVT chains gave 56.5 to 62.7 ps of lead, but 314 ps of insertion at
SS and a final setup slack of -0.7 ps in the flow.

Figures
=======

The layout was rebuilt from the M5-grid tree stage (RTL ``3045e91``, 4
threads) through routing, fill and the GDS merge, and measured by the own
check. The leads at FF before and after are listed in the following table.

===============  ==========  ==========
Macro            Before, ps  After, ps
===============  ==========  ==========
``u_bins[0]``    55.8        61.0
``u_bins[1]``    64.0        58.6
``u_edge[0]``    55.7        59.3
``u_edge[1]``    48.2        64.9
``u_llr_main``   59.1        59.9
``u_llr_tail``   44.2        63.2
``u_post[0]``    71.1        60.9
``u_post[1]``    29.3        61.2
``u_post[2]``    14.9        56.8
``u_post[3]``    27.2        56.5
===============  ==========  ==========

The tree's other figures are listed in the following table.

==============================  ===============  ===============  ==========
Item                            Before           After            Target
==============================  ===============  ===============  ==========
Register spread SS / FF         23.3 / 21.3 ps   19.0 / 17.3 ps   41.7 ps
Insertion at SS                 274.1 ps         289.8 ps         350 ps
Flow's final setup / hold       +24.8 / +9.3 ps  +19.5 / +8.2 ps
SRAM clock buffers              about 29         49
SLVT share                      4.1%             2.8%
==============================  ===============  ===============  ==========

The near macros spend six or seven buffers each on waiting, which adds clock
power. The whole run with this script is ``signoff-fourth.rst``. Not run on
this trial layout: sign-off and the idle power check.
