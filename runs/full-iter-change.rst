.. ===========================================================================
.. full-iter-change.rst : CTRL.FULL_ITER with full_run reset, checked names
.. ===========================================================================

==================================================
CTRL.FULL_ITER with a reset full_run, second pass
==================================================

This pass lays ``CTRL.FULL_ITER`` on the release 2.1 base again, with three
changes to the trial of ``trial-full-iter.rst``. ``u_control.full_run`` is
cleared in the core reset, the cells that the script finds by their
synthesis names are checked by master and connection before any edit, and
the stage and two new targets report the spare cells, the masks and the
views. Every figure below comes from the build folders
``build/qlc_ldpc`` (the base) and ``build/qlc_ldpc-full_iter`` (the change)
of one clone, made by the following commands at 4 threads.

.. code-block:: text

   make metal_change CHANGE=full_iter THREADS=4      8 min, base rebuilt
   make masks CHANGE=full_iter THREADS=4             3 min 17 s
   make compare_views CHANGE=full_iter THREADS=4     55 s, base views built
   signoff run signoff/qlc_ldpc-full_iter.toml -D build=build/qlc_ldpc-full_iter \
       -D base=build/qlc_ldpc --only frozen,equiv,crossings,slack -j 4 --out build/so_change
                                                     19 min
   make scan_sim BUILD_DIR=build/qlc_ldpc-full_iter THREADS=4   21 s

The base was rebuilt at 4 threads from placement on, because its stamps
held 8, and ``check_base`` found it equal to ``eco/base.digest``. The
change's ``final.def`` is byte-identical to that of an earlier run on the
8-thread base, with a copy of the script that made the same edits and
differed in its messages and comments.

1 Reset of full_run
===================

The trial's RTL loads ``full_run`` at ``PHASE_TAKE`` only, so it is unknown
from reset until the first stripe's decode starts. A four-state run of the
patched RTL from all X (the four-state testbench with a probe of the four
new flops, in a scratch folder) showed it::

   probe full_iter 0 cfg_word[7] 0 full_iter_core 0 full_run x

The patch now clears ``full_run`` in the synchronous reset branch of
``decode_control``, beside ``decoded``, and the same probe on the new copy
gave ``full_run 0``. The script builds ``D = reset_n & (load | hold)`` from
the page island's OR2 (``load | hold``), its first NAND2 and its first
inverter. The reset net is taken by rule. ``full_run`` is cleared and
loaded as ``u_control.decoded`` is, so it takes the net that decoded's D
gate reads from the core reset tree, which starts at the synchroniser's
scan bypass (the one gate that reads the true value of
``u_core_reset.released`` and the port ``rst_core_n``) and runs through
buffers and inverters. The net must carry the reset low while asserted::

   change: core reset of decode_control is net3782, 19 nets in the tree, its driver 10.0 um from spare_r431_c4201

The gate-level netlist of the change, run from all X with the kit's cell
models, also held the four new flops known after reset. In that run the
testbench's own check failed on ``scan_out``, whose chain ends are
registers without a reset. The project's four-state target runs on the
synthesised netlist before scan, so this is no fault of the change.

2 Names that synthesis gave
===========================

The phase decode (``_117347_``, ``_117348_``), the four ``converged_now``
AO221s and the version ties of bits 0 and 1 are still found by name, as the
digest fixes every name and master of this base (specification, section
12.4). Each is now checked for its master and, on every pin used, for the
register, gate or port that the pin serves: the decode must be
``phase[0] & ~phase[1] & ~phase[2]``, each AO221 must read ``parity_bad``,
``flipped``, ``checking`` and ``converged`` of its page and reach that
page's ``converged`` D pin, and each used tie must reach ``apb_prdata`` of
its bit alone while the other tie drives nothing. Five planted faults, each
on a scratch copy of the script or of the base database, stopped the stage
before its first edit. The lines are listed in the following table.

====================================  =========================================================================
Fault planted                         Stop
====================================  =========================================================================
name missing (script copy, page 3     ``change: no instance _914588_``
cell named ``_914588_``)
master (database copy, ``_117348_``   ``change: _117348_ is INVx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L``
swapped to INVx2)
wrong net (database copy, A2 of       ``change: _082391_/A2 is on _000969_, not on ~flipped[0]``
pages 0 and 1 swapped)
wrong net (database copy, bit 0's     ``change: u_regs.u_version.g_bit[0].u_high serves apb_prdata[2],``
TIEHI swapped with bit 2's TIELO)     ``not apb_prdata[0] alone``
reset rule (database copy, decoded's  ``change: net3523 is the core reset inverted, not reset_n``
gate on ``net3523``)
====================================  =========================================================================

3 Layout
========

The stage's report (``reports/change.txt``) gives the figures of the
following table, with the trial's beside them.

=============================  ===================  ===================
Figure                         Trial                This pass
=============================  ===================  ===================
Instances, none changed         920,158              920,158
Spare cells used               4 flops, 17 gates    4 flops, 19 gates
Nets touched                   51                   54
Nets rerouted                  49                   53
Wire of the rerouted nets      423 to 808 um        505.4 to 894.0 um
=============================  ===================  ===================

The three nets added are ``full_run_data``, ``full_run_next_n`` and the
reset net ``net3782``, which the router laid anew (81.5 um before, 82.2 um
after). One net that the script did not touch, ``_024329_``, was rerouted by
the detailed router (1.1 to 1.2 um). The router left 7, 1 and 0 violations
after its three passes, and the antenna check passed. The spare cells left
over the 77 islands are listed in the following table.

======  =====================  ====  ====  =====
Kind    Cell                   Left  Used  Total
======  =====================  ====  ====  =====
sdfh    SDFHx1_ASAP7_75t_L     150   4     154
nand2   NAND2x1_ASAP7_75t_L    230   1     231
nor2    NOR2x1_ASAP7_75t_L     228   3     231
inv     INVx1_ASAP7_75t_L      150   4     154
and2    AND2x2_ASAP7_75t_L     150   4     154
or2     OR2x2_ASAP7_75t_L      152   2     154
ao22    AO22x1_ASAP7_75t_L     149   5     154
xor2    XOR2x1_ASAP7_75t_L     77    0     77
buf     BUFx4_ASAP7_75t_L      77    0     77
======  =====================  ====  ====  =====

The APB island ``spare_r431_c3393`` keeps no flop and no AO22, the page
island ``spare_r431_c4201`` one flop, two NAND2, one NOR2 and no AND2 or
AO22, and the core island ``spare_r478_c3797`` one flop and one AO22.

4 Masks and views
=================

``make masks`` found 13 of the 40 layers different, all of them metal or
via, and no base layer. The figures are shapes counted flat, and the XOR
area inside the boxes of the differing shapes.

=====  ====  =========  ===========  ========
Layer  Mask  Base only  Change only  XOR um2
=====  ====  =========  ===========  ========
19/0   M1    119        143          0.000
20/0   M2    525        675          2.112
21/0   V1    119        143          0.085
25/0   V2    168        242          0.133
30/0   M3    544        722          2.962
35/0   V3    150        195          0.149
40/0   M4    382        496          7.870
45/0   V4    74         100          0.100
50/0   M5    189        301          4.405
55/0   V5    26         56           0.063
60/0   M6    55         132          8.682
65/0   V6    10         29           0.040
70/0   M7    15         45           2.065
=====  ====  =========  ===========  ========

The M1 shapes are those of the V1 via cells, which lie inside the cells'
pins, so their XOR area is nil. A copy of the change's GDS with one fin box
added in the top cell failed, as it should::

   2/0     fin      fin drawing        base            0            1      0.010
   FAIL base layer 2/0 (fin drawing) differs

A truncated copy failed at its read (``Unexpected end-of-file``).

``make compare_views`` found the LEF equal (1,032 statements) and listed
the timing models' differences. The SS model has 8 arcs more than the
base's (``apb_paddr[8]`` to ``[11]`` into ``apb_prdata[1]``, most likely
because bit 1 of the version byte now reads 1 through the ``ID`` decode),
997 arcs changed and 41 pins with changed attributes, most of them the
model's own ``ways_through`` figure. 204 arcs changed by more than 1 ps, and the largest
change is +189.8 ps on ``apb_prdata[1]`` from ``apb_paddr[7]``, read at the
base's index points because the model's points moved. The FF model has 983
arcs changed, 122 of them by more than 1 ps, the largest +88.8 ps on the same
arc. The ``apb_paddr[7]`` to ``[9]`` setup arcs grew by 39.3 ps at SS, and
the read of ``apb_prdata[9]`` moved by up to 32.7 ps.

5 Sign-off and scan
===================

The partial sign-off ended ``SIGNOFF PARTIAL`` with its four checks
passed.

=========  ==========  ======================================================
Check      Result      Figures
=========  ==========  ======================================================
frozen     PASS 4/4    cells added, removed, resized, moved 0, nets rerouted
                       53, base layers, pins, pin order and outline unchanged
equiv      PASS 6/6    20,481 of 20,481 registers (next states, clocks and
                       resets), 167 outputs, 2,412 macro inputs proved
crossings  PASS 7/7    1,187 crossings, ``qualified/spare_r431_c3393_sdfh_1``
                       with 1
slack      PASS 36/36  worst setup +14.5 ps (SS), worst hold +5.2 ps (FF)
=========  ==========  ======================================================

Setup keeps the base's worst endpoint (lane 24 of engine 0). The worst hold
is still the splice into ``spare_r431_c3393_sdfh_0/SI`` (+24.0 ps at SS,
+5.2 ps at FF). The shift-mode setup at SS is +901.7 ps.

``make scan_sim`` traced 20,481 flops on 16 chains (150 idle spares off
them) and shifted 2,684 times with no bit missed. Chains 9 and 10 have
1,286 flops and shift in phase, chain 15 (``clk_apb``) has 1,205, and the
others keep the base's 1,284 and 1,285.

Not run or open
===============

* ``goals``, gate-level simulation, DRC, LVS, IR drop and power were not run
  on the change, and neither were the unit benches or the top-level
  testbench on the patched copy.
* The four-state probe of section 1 is a scratch copy of the testbench and
  is not committed. The bench's own check of the new flops is not part of
  this pass.
* The script still finds the anchor and page registers by their register
  names, and checks the master of the ``flipped`` registers only.
* The stage's own timer reports a setup slack of -65.1 ps at SS on scan
  enable paths (-65.2 ps on the base); the figures above are sign-off's.
