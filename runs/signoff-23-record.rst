.. ===========================================================================
.. signoff-23-record.rst : recorded sign-off of release 2.3
.. ===========================================================================

==================================
Recorded sign-off of release 2.3
==================================

Release 2.3 is a new synthesis and layout of the RTL of commit ``7d4799f``:
``CTRL.FULL_ITER`` in the RTL and the core's hold of the APB side's requests
(``power-up.rst``). Its recorded run is the sign-off command with
``--record`` and then the own checks, on the build of commit ``e800540`` in
the main checkout (not a fresh clone):

.. code-block:: text

   make gds THREADS=8
   signoff run signoff/qlc_ldpc.toml --record -j 8 --out build/signoff/qlc_ldpc
   make own-checks THREADS=8

These are the steps of ``make signoff`` with no change listed. The run
ended as follows:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   own checks: 13 passed, 0 open, 0 failed

1 The runs before it
====================

Three runs on layouts of the same RTL came first.

* The first whole run, on the first layout (commit ``4cd375c``), was
  stopped at 1,303 s after its ``rtl`` check, when the machine ran out of
  memory beside release 2.2's release run. Its own checks then failed
  ``clock_tree``: the SRAM clock of ``u_edge[0]`` led the registers by
  75.9 ps at FF, above the 45 to 75 ps window. At the tree stage the
  register tree's mean early arrival had risen to 200.1 ps (179.8 ps on
  release 2.1's base), and the west macros' chains had reached their longest
  of eight buffers while still 81.7 ps ahead.
* With chains of up to 11 buffers (commit ``9ee98f4``) every macro came
  within 56.8 to 64.7 ps at FF, but the slack check failed at SS:

  .. code-block:: text

     fail setup/func/SS: -0.028626 ns (at least 0), g_engine[0].u_engine.g_lane[18].u_lane.rnew_parity$_DFF_P_/QN
          to g_engine[0].u_engine.g_lane[18].u_lane.p_new[0]$_DFF_P_/D; 1 of 43239 endpoints miss

  The ECO stage had left that path at -35 ps on its own view, behind 1,206
  misses of ``scan_en`` into the ``clk_apb`` registers' scan enables, which
  the flow's constraints held to one core period: 333 ps of input delay and
  500 ps for the tree. No mode asks for that bound, and the repair gave up
  on the paths behind those misses ("further steps gained less than they
  cost").
* The flow's constraints now bound ``scan_en`` into the ``clk_apb``
  registers by the APB period, as the shift mode does (commit ``e800540``,
  specification section 8.1). The flow's worst setup slack went from
  -63.3 ps to +49.2 ps, the synthesised and placed cells fell by about
  3,000, and a partial run passed the slack check with +57.3 ps.

2 Figures
=========

The figures of the recorded run are listed in the following table against
release 2.2's release run (``signoff-22-release.rst``), whose base layers
are release 2.1's.

==============================  =================  =================
Figure                          2.2, release       2.3, recorded
==============================  =================  =================
Setup, functional, SS           +14.5 ps           +57.3 ps
Setup, functional, FF           +205.8 ps          +201.8 ps
Hold, FF                        +5.2 ps            +9.4 ps
Hold, SS                        +24.0 ps           +22.8 ps
Setup, shift mode, SS           +901.7 ps          +1,092.5 ps
Placed cells                    91,173             91,043
Synthesised cells               78,296             78,238
Registers                       20,481             20,489
Cell area                       14,528 um2         14,363 um2
Wire                            808,066 um         805,036 um
Power at full load, TT          118.4 mW           118.3 mW
Idle standard-cell power        13.44%             14.26%
IR drop, VDD and VSS            1.42%, 1.29%       1.42%, 1.23%
SLVT share of cells             4.48%              4.65%
Clock skew at SS                22.0 ps            22.0 ps
Clock insertion at SS           312.8 ps           329.1 ps
SRAM clock lead at FF           57.2 to 63.4 ps    55.3 to 59.6 ps
DRC stock markers               70,245             74,985
Crossings                       1,187              1,188
Mutants, all and control        28/30, 17/20       28/30, 17/20
Coverage, lines and branches    99.8%, 99.4%       99.8%, 99.4%
==============================  =================  =================

The scan chains hold 1,285 or 1,286 flops each on ``clk_core`` (chains 0 to
14) and 1,205 on ``clk_apb``, and the shift simulation missed no bit. Every
register lies within 25.9 um of an island, and those of the four control
units within 17.6 um. The engine latency is 7 cycles and the demapper's 11.
The power-up cases passed from all ones and eight random starts on the RTL
and on the final netlist.

3 Notes and open points
=======================

* The idle ratio rose by 0.8 points, to 14.26% against the limit of 15%:
  the idle standard-cell power went from 6.78 to 7.18 mW at an equal full
  load of 50.4 mW. The idle power check splits it by net class, and the
  clock network took nearly all of the rise, 3.04 to 3.43 mW, while the
  sequential and combinational parts stayed within 0.05 mW. The SRAM clock
  chains, which run while the block is idle and are now up to three buffers
  longer, and the register tree's 16 ps more insertion are in that network;
  the share of each net was not measured.
* The DRC markers in rules that sign-off counts as broken by stock blocks
  rose from 70,237 (release 2.1) to 74,985, in the same 14 rules. The
  largest rises are ``V5.M6.AUX.2`` (9,774 to 11,790), ``M1.S.2`` (8,882 to
  9,993), ``LIG.S.4-5`` (8,612 to 9,699) and ``M4.S.5`` (1,910 to 2,425).
  The check passed, and the markers were not examined one by one.
* This is not the release run: the checkout was not a fresh clone.

The final layout of this run, coloured by unit (``make picture_units``), is
``qlc_ldpc_units_23.png``.
