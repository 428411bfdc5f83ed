.. ===========================================================================
.. trial-lanes.rst : first synthesis and placement at 32 and 16 lanes
.. ===========================================================================

==============================
Trial: lane count and fanout
==============================

Both lane counts were synthesised at SS and placed with scan flops, clock gates,
OCV and uncertainty in, with the flow's constraints and ideal clocks. The first
placement at 32 lanes (RTL of commit ``9f97149``) met setup with 42 ps to
spare, but the floorplan check failed the 32-sink rule on 306 registers: the
engines' replicated selects drove 56 to 96 sinks each, counted through buffers
and inverters.

The engines then got one shift copy for every rotator lane and select copies
for groups of about 24 gate inputs (commit ``3206512``). The same flow
snapshot was run on the RTL before and after that change, with the following
results.

=============================  ===========  ===========  ===========  ===========
Figure                         32 before    32 after     16 before    16 after
=============================  ===========  ===========  ===========  ===========
Synthesised cells              73,921       75,117       67,419       70,009
Synthesised registers          18,997       19,825       17,302       18,386
Placed cells                   79,151       80,168       72,956       74,215
Placed cell area (um2)         12,875       13,226       11,928       12,159
WNS at SS (ps)                 +47.5        +55.4        +59.3        +60.4
Worst layer-control sinks      96           26           96           28
Registers over 32 sinks        440          0            301          0
=============================  ===========  ===========  ===========  ===========

The top was set to 16 lanes (commit ``3045e91``), whose placed count is nearer
the 48,000-cell estimate. Both counts are far over that estimate, because the
check-node state of every row and page is held in registers at either lane
count. At 16 lanes the bench measures 5,238 cycles an iteration, within the
5,400 that the specification allows there, and the locked goal of 3,000 is
listed as pending.

Not run in this trial: the clock tree, routing and sign-off timing. The WNS
figures rest on ideal clocks and the typical-only SRAM views, so they are
estimates.
