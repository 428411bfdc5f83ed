.. ===========================================================================
.. signoff-release.rst : release sign-off from a clean checkout, 1281d89
.. ===========================================================================

==================================================
Release sign-off, from a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``1281d89`` with an empty build folder. The release bars compare the
run's figures with ``runs/signoff.csv`` and allow nothing to be open, so the
pending list was empty. The commit holds the locked limits of 5,400 cycles an
iteration and 67,500 to 69,000 um2 of die, the fixed outline, the ECO stage
(``eco-stage.rst``), the random-start runs (``x-trace.rst``) and the idle
check over three seeds (``idle-seeds.rst``). The layout stages took 5
minutes in the first attempt (below), and the second call took 111 minutes:
75 for the sign-off command and 36 for the own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first attempt with ``--record --release`` stopped at once, because the
command compares a release with the recorded figures and writes no record in
the same run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record check passed 18 of 18 items, and every recorded figure equals that
of the fourth sign-off. The fixed outline equals the one computed before, and
the ECO stage makes the same hold repair as the route stage did.

.. code-block:: text

   PASS  goals    3 of 3 items passed
   PASS  record   18 of 18 items passed
   PASS  drc      3 of 3 items passed
                  note: the deck ran on 146 of the die's 726 windows; --seed draws others
                  note: 66777 markers lie in 14 rules that stock blocks break too, and are not judged
   figures: bench_iteration_cycles=5204 synth_cells=72325 die_area_um2=68891
            core_area_um2=66597 cell_area_um2=13201 power_mw=109.66
            setup_slack_ns=0.078947 hold_slack_ns=0.008831

Worst paths
===========

The worst functional setup path at SS starts at the input port
``res_tready`` and ends at ``u_egress.out_data[33]``, with a slack of
+78.9 ps. The port's external delay is 420 ps after the mean clock arrival
at the port registers (314 ps at the launching register of this path), and
the logic behind it takes 246 ps. Its largest stages are listed below.

.. code-block:: text

   Delay    Time   Description
   0.4200  0.7344  input external delay
   0.0354  0.7715  input94/Y (BUFx2_ASAP7_75t_L)
   0.0340  0.8189  remap6261/Y (AND2x6_ASAP7_75t_SL)        fanout 8
   0.0474  0.8663  rebuffer4653/Y (BUFx3_ASAP7_75t_SL)      fanout 14
   0.0445  0.9108  _124037_/Y (OA332x1_ASAP7_75t_SL)
   0.0452  0.9560  _124038_/Y (INVx1_ASAP7_75t_L)           slew 88 ps
           0.9807  data arrival time
           1.1081  capture clock at u_egress.out_data[33]/CLK
          -0.0250  clock uncertainty
          -0.0235  library setup time
   0.0789 slack (MET)

The worst path between registers is +80.4 ps, from
``g_engine[0].u_engine.g_lane[4].u_lane.rnew_parity`` to that lane's
``p_new[0]``: an XOR2x2 (65 ps), the six full adders of the posterior update
(21 to 49 ps each) and an OA332x1, AO32x1 and OR3x1 (80, 50 and 72 ps) into
the register.

The worst hold path at FF is +8.8 ps, from ``u_regs.committed[20][10]`` to
the scan input of ``u_regs.metric[20][1]``, a scan connection on the
``clk_apb`` tree with no cell between the two flops. The worst functional
hold path at SS is +23.0 ps, from a read port of ``u_post[2]`` to
``u_demapper.post_hold[620]``.

In the shift mode the worst setup path is +1,245 ps, from ``apb_paddr[3]``
to ``apb_prdata[8]`` on ``clk_apb``, and the worst register setup path is
+5,163 ps, from ``apb_paddr[2]`` to ``u_regs.table_req``. The shift mode's
hold figures are those of the functional mode.

The port register skew, the largest distance of a port register's clock
arrival from the mean, is listed in the following table.

=============  ======  ===========  =====================  =========
Clock          Corner  Mean, ps     Port register skew     Limit
=============  ======  ===========  =====================  =========
``clk_core``   SS      291.6        16.6 ps                41.7 ps
``clk_core``   FF      179.9        10.5 ps                41.7 ps
``clk_apb``    SS      107.6        3.2 ps                 500 ps
``clk_apb``    FF      65.5         3.5 ps                 500 ps
=============  ======  ===========  =====================  =========

Against the fourth sign-off
===========================

The main figures are listed in the following table with those of the fourth
run.

============================  ======================  ======================
Figure                        Fourth (``616c594``)    Release (``1281d89``)
============================  ======================  ======================
Verdict                       OPEN, goals             PASS, release bars
Iteration goal                at most 3,000 cycles    at most 5,400 cycles
Iteration, measured           5,204 cycles            5,204 cycles
Die                           68,891 um2, computed    68,891 um2, fixed
Synthesised cells             72,325                  72,325
Cells in the final layout     82,342, ties left out   82,494, 152 ties in
Cell area                     13,201 um2              13,201 um2
Setup slack, worst (SS)       +78.9 ps                +78.9 ps
Hold slack, worst (FF)        +8.8 ps                 +8.8 ps
Port register skew (SS)       16.6 ps                 16.6 ps
Static IR drop VDD / VSS      1.35% / 1.27%           1.35% / 1.27%
Power (workload, TT)          109.7 mW                109.7 mW
DRC beyond a stock block      none                    none
Mutants, all / control        29 of 30, 16 of 20      29 of 30, 17 of 20
Coverage, lines / branches    100% / 99.7%            100% / 99.7%
Idle ratio, worst seed        14.56%, one seed        14.57%, three seeds
Own checks                    8 passed, 1 failed      10 passed
============================  ======================  ======================

Own checks
==========

The project's own checks ran after the sign-off command, with these results.

.. code-block:: text

   own check check_floorplan: PASS
   own check outline: PASS
   own check scan_sim: PASS
   own check xcheck: PASS
   own check random_start: PASS
   own check latency: PASS
   own check slvt_share: PASS
   own check idle_power: PASS
   own check clock_tree: PASS
   own check views: PASS
   own checks: 10 passed, 0 open, 0 failed

Their figures are listed in the following table.

=====================================  ====================================
Check                                  Figure
=====================================  ====================================
``outline``                            aspect 1.502, starting utilisation
                                       52.00%
``random_start``                       RTL and final netlist, seeds 1 and
                                       2, bit-exact
``latency``                            engine 7 cycles, demapper 11
``slvt_share``                         4.14% of cells, 3.15% of cell area
``idle_power``                         14.56%, 14.55% and 14.57% at seeds
                                       1, 2 and 3
``clock_tree``                         spread 25.2 ps (SS), 16.0 ps (FF);
                                       insertion 307.0 ps at SS; SRAM lead
                                       at FF 56.9 to 65.7 ps
``views``                              LEF 320.544 x 214.920 um, read back
                                       against the netlist
=====================================  ====================================

The integration notes' tables (``doc/handoff_figures.rst``) were generated
from this build with ``make handoff_tables HANDOFF_RUN=signoff-release
HANDOFF_COMMIT=1281d89``.

Not checked
===========

* The DRC deck ran on 146 of the die's 726 windows, as sign-off chooses.
* The SRAMs have typical-only timing views, so every path through a macro is
  an estimate, and their power and IR figures are the specification's
  estimates. The SRAM cells in the GDS are outlines only.
* Glitch power is left out, since the activity comes from runs without cell
  delays.
* LVS compares pins and ports with the database. The flow's own LVS target
  does not run as installed and was not used.
* The four remaining control mutants and the one remaining mutant over all
  modules survive (``mutants-second.rst``); the argument that they cannot be
  reached is not a proof.
* The idle ratio covers one workload and one idle window, and its margin is
  about 0.4 points.
