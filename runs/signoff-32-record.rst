.. ===========================================================================
.. signoff-32-record.rst : recorded sign-off at 32 lanes, 07bdf67
.. ===========================================================================

==========================================
Recorded sign-off at 32 lanes
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``07bdf67`` with an empty build folder. The commit holds the locked
limits of release 2.0 (3,000 cycles an iteration, 69,500 to 72,000 um2 of
die), the RTL frozen at 32 lanes, the outline derived from its netlist and
the widened engine channels (``lanes-32.rst``). The pending list was empty.
The run took 115 minutes: 7 for the layout, 66 for the sign-off command and
42 for the own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 11 passed, 0 open, 0 failed

The record check is not applicable in a run that writes the record. The
sixteen recorded figures in ``runs/signoff.csv`` replace those of release
1.0.

.. code-block:: text

   PASS  goals    3 of 3 items passed
          bench_iteration_cycles: 2900 (at most 3000)
          die_area_um2: 70626 (at least 69500, at most 72000)
   PASS  drc      3 of 3 items passed
          note: the deck ran on 146 of the die's 726 windows; --seed draws others
          note: 73312 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir       2 of 2 items passed
          drop/VDD: 1.3563 % (at most 2), 9.49 mV
          drop/VSS: 1.207 % (at most 2), 8.45 mV

Worst paths
===========

The worst functional setup path at SS is +32.3 ps, between registers in
lane 19 of engine 1, from ``rnew_parity`` to ``p_new[4]``. It is the
posterior update of pass 2: the new message's sign selects the sum, seven
full adders add it to Q (34 to 86 ps each, the last one 86 ps from its sum
output), and the saturation (AO21x1, AO32x1) writes the register. Its
largest stages are listed below.

.. code-block:: text

   Delay    Time   Description
   0.0989  0.4135  rnew_parity$_DFF_P_/QN
   0.0355  0.5321  _109993_/Y (XOR2x2_ASAP7_75t_L)
   0.0376  0.5697  _126808_/CON (FAx1_ASAP7_75t_L)
   0.0454  0.7756  _131746_/CON (FAx1_ASAP7_75t_L)
   0.0855  0.8611  _131747_/SN (FAx1_ASAP7_75t_L)
   0.0413  1.0349  _138001_/Y (INVx1_ASAP7_75t_SL)
           1.0395  data arrival time
           1.0717  data required time
   0.0323 slack (MET)

The same path in lane 4 of engine 0 follows at +33.7 ps. The worst input
path at SS is from ``res_tready``, with more than these registers' slack.
At FF the worst setup path is +201.7 ps, from ``res_tready`` to
``u_egress.issued[1]``.

The worst hold path at FF is +8.7 ps, between two demapper cells'
registers (``g_cell[7].low_over_high_c[5]`` to ``g_cell[1]
.low_over_high_c[6]``). At SS it is +26.6 ps, from the read port of
``u_post[3]`` to ``u_demapper.post_hold[875]``.

In the shift mode the worst setup path is +1,010 ps at SS, from
``apb_paddr[3]`` to ``apb_prdata[8]`` on ``clk_apb``. The shift mode's hold
figures are those of the functional mode.

The port register skew, the largest distance of a port register's clock
arrival from the mean, is listed in the following table.

=============  ======  ===========  =====================  =========
Clock          Corner  Mean, ps     Port register skew     Limit
=============  ======  ===========  =====================  =========
``clk_core``   SS      291.1        7.1 ps                 41.7 ps
``clk_core``   FF      180.7        4.7 ps                 41.7 ps
``clk_apb``    SS      143.6        2.4 ps                 500 ps
``clk_apb``    FF      88.9         2.9 ps                 500 ps
=============  ======  ===========  =====================  =========

Against release 1.0
===================

The targets and the cell counts are listed in the following table against
the release sign-off of release 1.0 (``signoff-release.rst``).

==============================  =======================  =======================
Figure                          1.0, 16 lanes            2.0, 32 lanes
                                (``1281d89``)            (``07bdf67``)
==============================  =======================  =======================
Verdict                         PASS, release bars       PASS, record written
Iteration goal                  at most 5,400 cycles     at most 3,000 cycles
Iteration, measured             5,204 cycles             2,900 cycles
Die                             320.544 x 214.920 um,    324.540 x 217.620 um,
                                68,891 um2               70,626 um2
Synthesised cells               72,325                   78,479
Registers                       18,988                   20,477
Cells in the final layout       82,494                   88,539
Cell area                       13,201 um2               14,227 um2
Setup slack, worst (SS)         +78.9 ps                 +32.3 ps
Hold slack, worst (FF)          +8.8 ps                  +8.7 ps
Shift setup, worst (SS)         +1,245 ps                +1,010 ps
Port register skew (SS)         16.6 ps                  7.1 ps
SLVT share of cells             4.14%                    3.63%
Idle ratio, worst of 3 seeds    14.57%                   12.05%
Static IR drop VDD / VSS        1.35% / 1.27%            1.36% / 1.21%
Power (workload, TT)            109.7 mW                 117.4 mW
Engine / demapper latency       7 / 11 cycles            7 / 11 cycles
Clock tree spread (SS)          25.2 ps                  16.0 ps
SRAM clock lead (FF)            56.9 to 65.7 ps          56.2 to 63.5 ps
Scan chains 0 to 14             1,185 to 1,203 flops     1,284 to 1,285 flops
Router violations               0                        0
DRC beyond a stock block        none                     none
Mutants, all / control          29 of 30, 17 of 20       28 of 30, 17 of 20
Coverage, lines / branches      100% / 99.7%             99.8% / 99.4%
Own checks                      10 passed                11 passed
==============================  =======================  =======================

The standard cells' full-load power rose from 41.9 to 49.5 mW, since twice
as many lanes toggle in each engine cycle, while their idle power fell
slightly, from 6.10 to 5.97 mW, since the root clock gates still stop the
lanes in idle. The idle ratio therefore fell by 2.5 points. Setup slack fell
by 46.6 ps on the same kind of path as in release 1.0, whose worst path
between registers was also ``rnew_parity`` to ``p_new`` (+80.4 ps there).
The cause of the difference was not traced further. The static drop stayed
near 1.36%, below the 1.6% that the plan expected.

Own checks
==========

The project's own checks ran after the sign-off command, with these results.

.. code-block:: text

   own check check_floorplan: PASS
   own check outline: PASS
   own check scan_sim: PASS
   own check xcheck: PASS
   own check random_start: PASS
   own check first_beat: PASS
   own check latency: PASS
   own check slvt_share: PASS
   own check idle_power: PASS
   own check clock_tree: PASS
   own check views: PASS
   own checks: 11 passed, 0 open, 0 failed

Their figures are listed in the following table.

=====================================  ====================================
Check                                  Figure
=====================================  ====================================
``check_floorplan``                    2,490 layer-control registers, 27
                                       sinks at most; 16 chains
``outline``                            aspect 1.501, starting utilisation
                                       52.00%
``scan_sim``                           chains 0 to 14 of 1,284 to 1,285
                                       flops, chain 15 of 1,203 on
                                       ``clk_apb``, 2,682 shifts, 0 missed
``random_start``                       RTL and final netlist, seeds 1 and
                                       2, bit-exact
``first_beat``                         beats held until the bank is valid
                                       in ``core_reset``, ``short_reset``
                                       and ``reset_reload``
``latency``                            engine 7 cycles, demapper 11
``slvt_share``                         3.63% of cells, 2.50% of cell area
``idle_power``                         12.05%, 12.02% and 12.05% at seeds
                                       1, 2 and 3
``clock_tree``                         spread 16.0 ps (SS), 15.7 ps (FF);
                                       insertion 299.8 ps at SS; SRAM lead
                                       at FF 56.2 to 63.5 ps
``views``                              LEF 324.540 x 217.620 um, read back
                                       against the netlist
=====================================  ====================================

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
* Five mutants survive (``mutants-32.rst``). The unit benches catch the two
  new ones, and the argument that none can reach a port of the block is not
  a proof.
* The idle ratio covers one workload and one idle window.
