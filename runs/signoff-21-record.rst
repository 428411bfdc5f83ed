.. ===========================================================================
.. signoff-21-record.rst : recorded sign-off of release 2.1, 0107880
.. ===========================================================================

===================================
Recorded sign-off of release 2.1
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``0107880`` with an empty build folder. The commit holds the RTL with
the version module (``259d718``), the 76 spare-cell islands of the floorplan
of ``710cbcf`` and the island check (``spare-cells.rst``). The limits are
those of release 2.0, and the pending list was empty. The clone did not
stand beside the locked limits, so the lock check was not applicable in
this run. The run took 110 minutes: 4 for the layout, 65 for the sign-off
command and 41 for the own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks: 10 passed, 0 open, 2 failed

The two own checks that failed were ``check_floorplan`` and ``scan_sim``.
Both counted the 152 idle spare flops as scan flops on no chain:

.. code-block:: text

   FAIL 152 scan flops on no chain
   FAIL scan_chains: 152 scan flops on no chain, such as spare_r008_c3279_sdfh_0

Both checks now leave a spare flop off the chains while its output is open,
and still fail when a spare's output is connected and it is not chained
(commits ``4ed30f8`` and ``a24534b``, each seen to fail on such a netlist).
Run again on the same build with those two scripts, both passed: 20,477
scan flops on the 16 chains, 152 spare flops with open outputs off them,
every chain shifted with 0 bits missed. The placement was made again at 8
threads for that run and was byte-identical to the recorded one. The layout
scripts did not change, so the release run is the one that shows all own
checks passing on one build.

The sixteen recorded figures in ``runs/signoff.csv`` replace those of
release 2.0.

Worst paths
===========

* Setup, functional mode, SS: +18.8 ps, lane 19 of engine 1, from
  ``rnew_parity`` to ``p_new[0]``, the posterior update of pass 2 (its
  stages against release 2.0 are in ``worst-path.rst``). At FF the worst
  setup path is +192.3 ps, from ``res_tready`` to ``u_egress.issued[1]``.
* Hold, FF: +9.0 ps, from ``g_lane[23].old_state[0][9]`` to
  ``prefetch[1][49]`` in engine 0. At SS: +27.4 ps, between two control
  registers of engine 1 (``control[2][19]`` to ``control[2][15]``).
* Shift mode, setup at SS: +978.6 ps, from ``apb_paddr[2]`` to
  ``apb_prdata[11]`` on ``clk_apb``. Its hold figures are the functional
  mode's.
* Port register skew: 10.6 ps at SS on ``clk_core`` (limit 41.7 ps), 4.5 ps
  on ``clk_apb`` (limit 500 ps).

Against release 2.0
===================

The targets and counts are listed in the following table against the
release sign-off of release 2.0 (``signoff-32-release.rst``).

==============================  =======================  =======================
Figure                          2.0 (``5bf3bda``)        2.1, recorded
                                                         (``0107880``)
==============================  =======================  =======================
Verdict                         PASS, release bars       PASS, record written
Iteration                       2,900 cycles             2,900 cycles
Die                             70,626 um2               70,626 um2 (same
                                                         outline and pins)
Synthesised cells               78,479                   78,446
Registers                       20,477                   20,477 and 152 spare
Spare cells                     none                     1,444 in 76 islands
Cells in the final layout       88,539                   89,532
Cell area                       14,227 um2               14,312 um2
Utilisation (cells and macros)  -                        56.3%
Setup slack, worst (SS)         +32.3 ps                 +18.8 ps
Hold slack, worst (FF)          +8.7 ps                  +9.0 ps
Hold slack, worst (SS)          +26.6 ps                 +27.4 ps
Shift setup, worst (SS)         +1,010 ps                +979 ps
Port register skew (SS)         7.1 ps                   10.6 ps
SLVT share of cells             3.63%                    3.10%
Idle ratio, worst of 3 seeds    12.05%                   13.23%
Static IR drop VDD / VSS        1.36% / 1.21%            1.47% / 1.34%
Power (workload, TT)            117.4 mW                 118.8 mW
Engine / demapper latency       7 / 11 cycles            7 / 11 cycles
Clock tree spread (SS)          16.0 ps                  21.8 ps
Clock insertion (SS)            299.8 ps                 314.5 ps
SRAM clock lead (FF)            56.2 to 63.5 ps          59.3 to 63.4 ps
Scan chains 0 to 14, 15         1,284 to 1,285, 1,203    1,284 to 1,285, 1,203
Router violations               0                        0
DRC beyond a stock block        none                     none
Mutants, all / control          28 of 30, 17 of 20       28 of 30, 17 of 20
Coverage, lines / branches      99.8% / 99.4%            99.8% / 99.4%
Island reach, largest           -                        28.0 um all registers,
                                                         17.4 um control units
==============================  =======================  =======================

The spares add 152 clock sinks on leaves of the core tree, and their
flops give both the earliest and the latest register arrival at SS
(``spare_r059_c4770_sdfh_1`` at 285.8 ps, ``spare_r431_c3393_sdfh_1`` at
307.6 ps), which widens the spread from 16.0 to 21.8 ps. The idle ratio
rose by 1.2 points, more than the plan's few hundredths: idle standard-cell
power is 6.72 mW, of which the clock is 45%, and the spare flops' clock pins
and the leaves that reach them toggle in idle too. It stays within the 15%
limit. The worst setup path lost 13.5 ps, which ``worst-path.rst`` traces
to synthesis and placement rather than to detours around the islands.
