.. ===========================================================================
.. signoff-22-record.rst : recorded sign-off of the CTRL.FULL_ITER change
.. ===========================================================================

==============================================
Recorded sign-off of the CTRL.FULL_ITER change
==============================================

The change ``CTRL.FULL_ITER`` ran through every sign-off check and every
own check for the first time, on commit ``bc060d4`` in one checkout whose
build folder held the base rebuilt from that commit (``build/qlc_ldpc``,
equal to ``eco/base.digest``) and the change laid on it
(``build/qlc_ldpc-full_iter``). The commands were the following, the first
two side by side.

.. code-block:: text

   make metal_change CHANGE=full_iter THREADS=8                  2 min 15 s
   make signoff-change CHANGE=full_iter SIGNOFF_FLAGS=--record THREADS=10
                                                                 65 min
   make change-own-checks CHANGE=full_iter THREADS=4             42 min
   make own-checks THREADS=8                                     40 min
   make signoff-base THREADS=8                                   67 min

This is not the release run: the checkout was not a fresh clone, and the
base and the change were signed off by separate commands. It wrote the
change's seventeen figures into ``runs/signoff.csv`` (rows
``qlc_ldpc-full_iter``), beside the base's, which it left as they were.

1 Verdicts
==========

The change's run ended as follows.

.. code-block:: text

   SIGNOFF FAIL qlc_ldpc-full_iter (not signed off): 28 passed; failed: rtl;
       not applicable: antenna, rebuilt, levels, faults, record
   own checks of full_iter: 12 passed, 0 open, 0 failed

The base, with the bench of this commit (the first-beat check of
``mutants-22.rst``), ended as follows on the same build.

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   own checks: 12 passed, 0 open, 0 failed

The ``rtl`` check, which compares the final netlist with the RTL register
by register, could not pair the change's four registers, because they stand
on spare flops under their island names::

   fail outputs: 1 of 167 outputs differ from the RTL: apb_prdata[9]
   fail registers: 61 of 20276 registers' next states differ from the RTL: full_iter, ...
   note: 3 registers of the RTL have no partner: u_control.full_run, u_regs.full_iter, u_regs.cfg_word[7]
   note: 3 registers of the final netlist have no partner: spare_r431_c3393_sdfh_1, spare_r431_c4201_sdfh_0, spare_r478_c3797_sdfh_0

The fourth flop was paired with the wrong register: the change script had
named the net after the APB flop's inverter ``full_iter``, which in the RTL
is the top-level signal of the core copy, so the check took the APB flop for
the core register and found its clock different. The 61 registers are those
whose next state reads the four, in ``decode_control`` and ``apb_regs``. A
change in the metal cannot rename a cell, since the frozen check counts a
renamed cell as removed and added, but it names the nets that it creates.

Two fixes were tried, each with ``--only rtl`` on the change's layout:

* The four RTL registers listed under ``[[retimed]]`` in the change's
  configuration (``build/so/change_rtl``): the check failed with the same
  lines, so the entry was taken out again.
* The nets that carry the four registers' values named after the registers
  in the RTL (``u_regs.full_iter`` after the APB flop's inverter,
  ``full_iter`` after the core flop's, ``u_regs.cfg_word[7]`` after the
  inverter of the word bit), without ``[[retimed]]``
  (``build/so/change_rtl_names``): the check passed, 6 of 6 items, in 18
  minutes.

The change script now names those nets so (specification, section 12.4).
The renamed layout's ``final.def`` differs from the recorded run's in net
names alone, and the stage's figures are the same. On it, ``frozen``,
``equiv``, ``crossings``, ``structure``, ``slack`` and ``gatesim`` were run
again (``build/so/change_names_check``) and all six passed (frozen 4 of 4, equiv
6 of 6, crossings 7 of 7, structure 7 of 7, slack 36 of 36 with the same
worst paths, gatesim 24 of 24). A whole sign-off run of the change then ran on the
renamed layout of commit ``94605d3`` (``make signoff-change
CHANGE=full_iter THREADS=8``, without ``--record``, 62 minutes) and ended::

   SIGNOFF PASS qlc_ldpc-full_iter: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed

Its figures are those of the recorded run. The own checks were not run
again on the renamed layout.

2 Against release 2.1
=====================

The figures are listed in the following table against the release run of
release 2.1 (``signoff-21-release.rst``, commit ``3f22731``), whose layout
is the base here.

==============================  ======================  ======================
Figure                          2.1, release run        Change, this run
==============================  ======================  ======================
Setup, functional, SS           +14.6 ps                +14.5 ps
Setup, functional, FF           +205.5 ps               +205.8 ps
Hold, FF                        +9.3 ps                 +5.2 ps
Hold, SS                        +26.8 ps                +24.0 ps
Setup, shift mode, SS           +901.3 ps               +901.7 ps
Port register skew, SS          11.2 ps                 11.2 ps
Cells in the layout             91,173                  91,173, none added,
                                                        removed, moved or
                                                        resized
Spare cells used, left          0, 1,463                23, 1,440
Islands untouched               77                      74
Wire                            807,678 um              808,066 um (+388 um)
Nets rerouted                   -                       53
Power at full load, TT          118.4 mW                118.4 mW
Idle standard-cell power        13.45% of full load     13.44% of full load
IR drop, VDD and VSS            1.42% and 1.29%         1.42% and 1.29%
DRC beyond a stock block's      none                    none
DRC stock markers               70,237 (14 rules)       70,245 (14 rules)
Crossings                       1,186                   1,187
Chains 9 and 10                 1,285 flops, inverting  1,286 flops, in phase
Chain 15                        1,203 flops, inverting  1,205 flops, inverting
Other chains                    1,284 to 1,285          unchanged
Mutants caught                  28 of 30, 17 of 20      28 of 30, 17 of 20
Coverage, lines and branches    99.8% and 99.4%         99.8% and 99.4%
==============================  ======================  ======================

The DRC deck's stock markers differ from the base's of the same build in
three rules: 14 more
``V5.M6.AUX.2``, 4 fewer ``M4.S.5`` and 2 fewer ``M5.S.5``. The check
counts these rules as broken by stock blocks too, and found no other
marker.

The worst setup path is the base's, lane 24 of engine 0 from
``rnew_parity`` to ``p_new[4]``. The worst hold path at every corner is the
splice of the APB island, from ``u_regs.committed[21][7]`` to the scan input
of ``spare_r431_c3393_sdfh_0``, whose leaf reaches it 4 ps late, and it
meets the 8 ps hold uncertainty with 5.2 ps to spare at FF. The change's
flops are known 7 core cycles after reset, ``cfg_word[7]`` after 55 when the
configuration has crossed, in the RTL and in the final netlist
(``make xcheck`` of the change). A decode with ``FULL_ITER`` set at a limit
of 16 took 49,252 cycles in the bench (``bench_full_iter_cycles``). The
twelve runs of the change's bench took 33.6 s together, and the base's
29.0 s, in function runs of the sign-off command on the working tree before
commit ``3ed5d5b``, against the 40 s that sign-off allows.

The mutant draw on the patched RTL put no mutant in the change's logic. The
survivors are the five of the base (``mutants-22.rst``). The six new bench
cases were each seen to fail on at least one of five faults planted in
copies of the patched RTL (``full_run`` ignored, the bit taken live rather
than at the decode's start, bit 9 not read back, version byte 1, and the
check pass skipped with the bit set).

3 Masks and views
=================

The metal that the change adds or removes is drawn in
``qlc_ldpc_full_iter_change.png`` (``make picture_change``), the XOR of M2
to M7 between the two GDS files over the macros' outlines: the three
islands near the die's centre, and the read-data net of bit 9 running west
to the buffers of ``apb_prdata[9]``.

``make masks`` found 13 of the GDS's 40 layers different, M1 to M7 and V1
to V6, and no base layer. The M1 layer differs in its shapes but not in its
drawn area: its 119 and 143 differing shapes are the landing pads of V1 vias
inside the cells' pins, and the XOR of the two M1 layers is empty, so the
M1 mask is unchanged and 12 masks are new.

``make compare_views`` found the LEF equal to the base's. The timing models
differ as follows (SS, and FF in parentheses): 8 arcs more, from
``apb_paddr[8]`` to ``[11]`` into ``apb_prdata[1]``, because bit 1 of the
version byte now reads 1 through the ``ID`` decode; 997 (983) arcs changed,
204 (122) of them by more than 1 ps; the largest change +189.8 ps (+88.8 ps)
on ``apb_prdata[1]`` from ``apb_paddr[7]``, read at the base's index points.
The setup arcs of ``apb_paddr[7]`` to ``[9]`` grew by 39.3 ps at SS, and the
read of ``apb_prdata[9]`` moved by up to 32.7 ps. The rest are changes of
0.01 ps from the new extraction.

4 Not run or open
=================

* The release run (``make signoff SIGNOFF_FLAGS=--release`` on a fresh
  clone, base and change on one build) was not run.
* The worst hold path of the change at FF (+5.2 ps) is 4.1 ps below the
  base's, on the splice of a spare flop at the far end of its clock leaf.
