.. ===========================================================================
.. signoff-24-record.rst : recorded sign-off of release 2.4
.. ===========================================================================

==================================
Recorded sign-off of release 2.4
==================================

Release 2.4 is a new synthesis and layout of the RTL of commit ``784e52f``,
whose APB port completes transfers only before its registers are reset
(``apb-reset-clear.rst``). Its recorded run is the sign-off command with
``--record`` and then the own checks, on the build of commit ``149b88e`` in
the main checkout (not a fresh clone):

.. code-block:: text

   make gds THREADS=8
   signoff run signoff/qlc_ldpc.toml --record -j 8 --out build/signoff/qlc_ldpc
   make own-checks THREADS=8

The layout took 5 minutes, the sign-off command 3,757 s and the own checks
about 47 minutes, with the bench probe, a Verilator build and the unit
picture running beside them. The run ended as follows:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   own checks: 13 passed, 0 open, 0 failed

An earlier whole run on the same layout, before commit ``149b88e``, was
stopped after its ``rtl`` check. Its ``bench`` and ``coverage`` checks had
failed on the first version of ``apb_reset_clear``, whose edge loop left by
a ``break`` that Verilator read as a clear that never completed.

1 Figures
=========

The figures of the recorded run are listed in the following table against
release 2.3's recorded run (``signoff-23-record.rst``).

==============================  =================  =================
Figure                          2.3, recorded      2.4, recorded
==============================  =================  =================
Setup, functional, SS           +57.3 ps           +58.8 ps
Setup, functional, FF           +201.8 ps          +206.4 ps
Hold, FF                        +9.4 ps            +9.0 ps
Hold, SS                        +22.8 ps           +21.5 ps
Setup, shift mode, SS           +1,092.5 ps        +1,074.7 ps
Placed cells                    91,043             91,435
Synthesised cells               78,238             78,382
Registers                       20,489             20,489
Cell area                       14,363 um2         14,369 um2
Wire                            805,036 um         796,019 um
Power at full load, TT          118.3 mW           118.0 mW
Idle standard-cell power        14.26%             12.94%
IR drop, VDD and VSS            1.42%, 1.23%       1.37%, 1.21%
SLVT share of cells             4.65%              6.47%
Clock skew at SS                22.0 ps            21.8 ps
Clock insertion at SS           329.1 ps           282.0 ps
SRAM clock lead at FF           55.3 to 59.6 ps    54.6 to 62.7 ps
Port register skew at SS        9.0 ps             9.8 ps
DRC stock markers               74,985             74,963
Crossings                       1,188              1,188
Mutants, all and control        28/30, 17/20       28/30, 17/20
Coverage, lines and branches    99.8%, 99.4%       99.8%, 99.1%
==============================  =================  =================

The scan chains hold 1,285 or 1,286 flops each on ``clk_core`` (chains 0 to
14) and 1,205 on ``clk_apb``, and the shift simulation missed no bit. Every
register lies within 25.7 um of an island, and those of the four control
units within 17.5 um. The engine latency is 7 cycles and the demapper's 11.
The power-up cases passed from all ones and eight random starts on the RTL
and on the final netlist.

2 Notes and open points
=======================

* The idle ratio fell from 14.26% to 12.94%. The idle power of the clock
  network went from 3.43 to 2.74 mW at seed 3, and the slow-corner
  insertion of the register tree from 329.1 to 282.0 ps, so the tree that
  this synthesis and placement gave is shorter. Its buffers were not
  counted against release 2.3's.
* Branch coverage fell from 99.4% to 99.1% (345 of 348 points). The three
  points not taken are a branch of ``decode_control`` at line 385 and the
  scan-mode arms of ``reset_sync``'s ``rst_n`` and of its new ``ready``
  output, since no bench run sets ``scan_mode``.
* The SLVT share rose from 4.65% to 6.47% of the cells, against a limit of
  35%.
* The DRC markers in the 14 rules that sign-off counts as broken by stock
  blocks were not examined one by one.
* This is not the release run: the checkout was not a fresh clone.

The final layout of this run, coloured by unit (``make picture_units``), is
``qlc_ldpc_units_24.png``.
