.. ===========================================================================
.. signoff-21-record.rst : recorded sign-off of release 2.1
.. ===========================================================================

===================================
Recorded sign-off of release 2.1
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``9fb3277`` beside the locked limits, with an empty build folder
(``/var/cache/qlc_ldpc/rec22``). The commit holds the RTL with the version
module (``259d718``), the floorplan with release 2.0's pin table
(``4474211``) and 77 spare-cell islands (``8c62ba1``), and the island check.
The limits are those of release 2.0, and the pending list was empty. The
run took 123 minutes: about 6 for the layout, 72 for the sign-off command
and 45 for the own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 12 passed, 0 open, 0 failed

The lock check passed (3 of 3). The sixteen recorded figures in
``runs/signoff.csv`` replace those of the earlier record. The layout is the
one of ``eco/base.digest``: its final DEF has the instances and base layers
that the digest lists (the same layout as the partial run of
``spare-cells.rst`` and the trial's base).

Worst paths
===========

* Setup, functional mode, SS: +14.6 ps, lane 24 of engine 0, from
  ``rnew_parity`` to ``p_new[4]``, the posterior update of pass 2. At FF
  the worst setup path is +205.5 ps, from ``res_tready`` to
  ``u_egress.delivered[3]``.
* Hold, FF: +9.3 ps, from ``prefetch[1][235]`` to the scan input of
  ``g_lane[31].rold_sign`` in engine 0. At SS: +26.8 ps, between two
  demapper write registers (``post_wdata[68]`` to the scan input of
  ``post_wdata[133]``).
* Shift mode, setup at SS: +901.3 ps, from ``apb_paddr[5]`` to
  ``apb_prdata[8]`` on ``clk_apb``. Its hold figures are the functional
  mode's.
* Port register skew: 11.2 ps at SS on ``clk_core`` (limit 41.7 ps), 3.3 ps
  on ``clk_apb`` (limit 500 ps).

Against release 2.0
===================

The targets and counts are listed in the following table against the
release sign-off of release 2.0 (``signoff-32-release.rst``) and the earlier
2.1 candidate (``0107880``, whose pins had moved).

==============================  ===================  ===================  ===================
Figure                          2.0 (``5bf3bda``)    2.1 candidate        2.1, recorded
                                                     (``0107880``)        (``9fb3277``)
==============================  ===================  ===================  ===================
Verdict                         PASS, release bars   PASS, record         PASS, record, lock
Iteration                       2,900 cycles         2,900 cycles         2,900 cycles
Die                             70,626 um2           70,626 um2           70,626 um2
Pins                            -                    296 of 326 moved     all as in 2.0
Synthesised cells               78,479               78,446               78,446
Registers                       20,477               20,477, 152 spare    20,477, 154 spare
Spare cells                     none                 1,444 in 76 islands  1,463 in 77 islands
Cells in the final layout       88,539               89,532               91,173
Cell area                       14,227 um2           14,312 um2           14,528 um2
Utilisation (cells and macros)  -                    56.3%                56.6%
Setup slack, worst (SS)         +32.3 ps             +18.8 ps             +14.6 ps
Hold slack, worst (FF)          +8.7 ps              +9.0 ps              +9.3 ps
Hold slack, worst (SS)          +26.6 ps             +27.4 ps             +26.8 ps
Shift setup, worst (SS)         +1,010 ps            +979 ps              +901 ps
Port register skew (SS)         7.1 ps               10.6 ps              11.2 ps
SLVT share of cells             3.63%                3.10%                4.48%
Idle ratio, worst of 3 seeds    12.05%               13.23%               13.45%
Static IR drop VDD / VSS        1.36% / 1.21%        1.47% / 1.34%        1.42% / 1.29%
Power (workload, TT)            117.4 mW             118.8 mW             118.4 mW
Engine / demapper latency       7 / 11 cycles        7 / 11 cycles        7 / 11 cycles
Clock tree spread (SS)          16.0 ps              21.8 ps              22.0 ps
Clock insertion, late (SS)      299.8 ps             314.5 ps             312.8 ps
SRAM clock lead (FF)            56.2 to 63.5 ps      59.3 to 63.4 ps      57.2 to 63.4 ps
Scan chains 0 to 14, 15         1,284 to 1,285,      the same             the same
                                1,203
Router violations               0                    0                    0
DRC beyond a stock block        none                 none                 none
Mutants, all / control          28 of 30, 17 of 20   the same             28 of 30, 17 of 20
Coverage, lines / branches      99.8% / 99.4%        the same             99.8% / 99.4%
Island reach, largest           -                    28.0 um all,         25.3 um all,
                                                     17.4 um units        17.8 um units
==============================  ===================  ===================  ===================

The island check found the 77 islands of the floorplan listing, 3,003 tied
spare inputs, 154 spare flops on 65 leaves of the core tree (at most 6 on
one leaf), 1,386 open spare outputs and no spare on a chain. The largest
distances along the wires are 16.6 um (``apb_regs``), 17.0 um
(``decode_control``), 17.4 um (``result_egress``), 17.8 um
(``bin_ingress``) and 25.3 um over all 20,477 registers.

This layout has 1,641 more cells than the candidate's in sign-off's count,
and 216 um2 more cell area. By the flow's stage reports, 791 more stood
after placement (19 of them the added island), the clock tree and its
repair added 664 more and the ECO stage 185 more. Its SLVT share rose from
3.10% to 4.48% (4,081 cells). The cause of the extra repair was not traced;
a likely one is that the pins now stand where release 2.0's netlist had
them rather than where the placer put them for this netlist. Both figures
stay far inside their limits.

The spares add 154 clock sinks on leaves of the core tree, and their flops
give both the earliest and the latest register arrival at SS
(``spare_r137_c3279_sdfh_1`` at 284.7 ps, ``spare_r432_c1779_sdfh_0`` at
306.7 ps), which widens the spread from 16.0 to 22.0 ps. The idle ratio is
13.45%: idle standard-cell power is 6.78 mW, of which the clock is 45%, and
the spare flops' clock pins and the leaves that reach them toggle in idle
too. It stays within the 15% limit. The worst setup path lost 17.7 ps
against release 2.0, which ``worst-path.rst`` traces to synthesis and
placement rather than to detours around the islands.

Earlier record
==============

The earlier recorded run, on a fresh clone of ``0107880`` (76 islands and
the pin placer's pins), also ended SIGNOFF PASS with 27 checks (the lock
check was not applicable there, the clone not standing beside the limits),
and its figures are the middle column above. Two own checks failed there,
``check_floorplan`` and ``scan_sim``, which counted the 152 idle spare
flops as scan flops on no chain; both now leave a spare flop off the chains
while its output is open, and still fail when a spare's output is connected
and it is not chained (``4ed30f8``, ``a24534b``). The release run of that
candidate (``signoff-21-release.rst``) passed, and it was not released
because its pins had moved.
