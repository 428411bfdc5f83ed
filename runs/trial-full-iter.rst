.. ===========================================================================
.. trial-full-iter.rst : CTRL.FULL_ITER laid on the spare cells, trial
.. ===========================================================================

======================================
Trial of CTRL.FULL_ITER on spare cells
======================================

CTRL.FULL_ITER (bit 9, reset 0) keeps every page from converging before the
check pass, so a decode runs to ITER_LIMIT. The bit travels with ITER_LIMIT
through the configuration handshake and is sampled when a stripe's decode
starts, and the version byte reads 2. The change is
``eco/full_iter/rtl.patch`` and ``eco/full_iter/change.tcl``, with its
crossing in ``signoff/qlc_ldpc-full_iter.toml``. It was laid on the release
2.1 base (``eae9c52``, 76 islands) in the empty build folder
``/var/cache/qlc_ldpc/h-trial2`` with 8 threads, and is not released. Every
figure below comes from that build unless named otherwise.

On the base with release 2.0's pins and 77 islands (commit ``167babd``),
the change has not been laid yet. ``make check_base`` rebuilt that base in
an empty folder (``/var/cache/qlc_ldpc/h-trial3``) and ended ``equals
eco/base.digest``. ``make metal_change CHANGE=full_iter`` then patched and
synthesised the copy (78,335 cells, 20,481 registers), and the change script
stopped before its first edit: the APB and the core registers now lie
nearest to the same island (``spare_r478_c3797``, 10.4 and 1.4 um), and the
script refuses to give two groups of gates one island. Its checks on base
pins, run by hand on that base with the island stop bypassed, also stop it:
five of them find other nets (repair steps rewired an inverter pair and
renamed or removed buffers), and one that passes, on ``net327``, now carries
``apb_pwdata[21]`` rather than ``[9]``, so the script must pick that net by
its port, not by name. The islands and nets are to be chosen by rules that
hold on any rebuild (each group the nearest free island, each tapped net by
the base pin or port that it serves) before the change is laid again. The
figures below are those of the ``eae9c52`` base.

A first trial laid the same RTL change on the candidate of ``2544171`` (73
islands) and passed frozen, equiv, crossings and slack there. Its script
named islands, repair buffers, clock leaves, scan-enable nets and chain
neighbours of a layout that the floorplan of ``710cbcf`` replaced, and 7 of
its 25 checks on base cells fail on the 2.1 netlist. The mapping was
therefore redone, with islands and chain neighbours chosen by rule.

1 Logic
=======

Each island is the one nearest to a base register that its logic serves,
measured to the island's outline: ``u_regs.irq_enable`` (APB island
``spare_r496_c2182``, 5.9 um), ``u_regs.iter_limit[0]`` (core island
``spare_r478_c2990``, 2.1 um) and ``u_control.converged[1]`` (page island
``spare_r431_c4201``, 8.5 um). The next islands are 17 um or more further
off. Before any edit the script checks 28 base pins against the nets that it
expects, that ``u_regs.irq_enable`` is on a clk_apb leaf and that every spare
cell that it uses drives nothing.

The spare flops have QN alone, so a register's true value comes from an
inverter, and a hold term is either that value gated by a complement that
the base already has or a NOR of QN with the load condition. Each page's
``converged_now`` AO221 has its ``~flipped`` input gated with ``~full_run``.
The cells used are listed in the following table, with the distance to the
nearest pin of each base net tapped (Manhattan, cell origins).

======  ========  =============================================  ===============================
Island  Cell      Function                                       Taps (distance)
======  ========  =============================================  ===============================
APB     sdfh_0    ``u_regs.full_iter``, clk_apb leaf 21          clock buffer 5.3 um
APB     inv_0     ``full_iter``                                  own flop 4.6 um
APB     ao22_0    D, ``write & pwdata[9] | ~(write|reset) & q``  write 10.3, pwdata[9] 12.3 um
APB     nor2_0    ``select_ctrl & full_iter``                    CTRL not selected 12.6 um
APB     or2_0     read data bit 9                                ``net138`` 15.9, buffer 17.3 um
APB     sdfh_1    ``u_regs.cfg_word[7]``, leaf 21                clock buffer 3.9 um
APB     nor2_1    hold, ``cfg_word[7] & ~load``                  word load 6.5 um
APB     ao22_1    D, ``load & full_iter | hold``                 word load 7.7 um
core    sdfh_0    ``u_regs.full_iter_core``, leaf 134            clock buffer 2.1 um
core    inv_0     ``cfg_word[7]``                                APB island flop 51.8 um
core    nor2_0    hold, ``q & ~(capture | reset)``               capture or reset 1.1 um
core    and2_0    load, ``capture & ~reset``                     2.4 um
core    ao22_0    D, ``load & cfg_word[7] | hold``               own gates
page    sdfh_0    ``u_control.full_run``, leaf 44                clock buffer 3.1 um
page    nor2_0    hold, ``full_run & ~take``                     PHASE_TAKE 17.7 um
page    nor2_1    load, ``take & full_iter_core``                17.7, core flop 82.1 um
page    or2_0     D, ``load | hold``                             own gates
page    and2_0/1  pages 0, 1, ``~flipped & ~full_run``           flipped 19.3, AO221 19.3 um
page    ao22_0/1  pages 2, 3, AND with B on the tie              flipped 10.4, AO221 13.8 um
======  ========  =============================================  ===============================

The change takes 4 flops and 17 gates. The APB island keeps 3 NAND2, NOR2,
INV, 2 AND2, OR2, XOR2 and BUF. The core island keeps one flop and 12 gates
(AO22 among them), and the page island one flop and 9 gates (no AND2 or
AO22).

2 Layout
========

``make check_base`` built the base in 7 minutes and ended with
``check_base: .../base.digest equals eco/base.digest``. ``make metal_change
CHANGE=full_iter`` checked it again, synthesised the patched copy and ran
the stage in under 4 minutes. It reported 926,058 instances, none added,
removed, moved or resized, 50 nets touched and 51 rerouted. The detailed
router left 6 violations after its first pass, 1 after the
second and none after the third, and the antenna check passed. Three nets
that the change did not touch were rerouted: ``_049260_`` and ``_049262_``
(inverters of the ITER_LIMIT capture register) and ``_056725_`` (core reset
complement). The 51 nets grew from 682 um to 1,121 um of wire. The longest
new nets run between islands, ``full_iter_core_n`` (82 um) and
``full_iter_word_n`` (54 um). ``clknet_leaf_21_clk_apb`` grew from 33.5 um
to 34.3 um with the two APB flops.

3 Sign-off
==========

``make signoff-change CHANGE=full_iter BUILD=/var/cache/qlc_ldpc/h-trial2
THREADS=4`` ran in 18 minutes into ``signoff/change-full_iter`` of the
build. The verdicts are listed in the following table.

=========  ==========  ======================================================
Check      Result      Figures
=========  ==========  ======================================================
frozen     PASS 4/4    cells added, removed, resized, moved 0, nets rerouted
                       51, base layers, pins, pin order and outline unchanged
equiv      PASS 6/6    20,481 of 20,481 registers, 167 outputs, 2,412 macro
                       inputs proved, ``points.txt`` empty
crossings  PASS 7/7    1,187 crossings, ``qualified/spare_r496_c2182_sdfh_1``
                       with 1
slack      PASS 36/36  worst setup +18.8 ps, worst hold +9.0 ps
=========  ==========  ======================================================

The base's worst slacks, from its recorded sign-off, and the change's are
compared in the following table (functional mode unless named).

=============================  ===========  ===========
Figure                         Base         Change
=============================  ===========  ===========
Setup, SS                      +18.8 ps     +18.8 ps
Setup, FF                      +192.3 ps    +192.7 ps
Hold, SS                       +27.4 ps     +27.4 ps
Hold, FF                       +9.0 ps      +9.0 ps
Output setup, shift mode, SS   +978.6 ps    +971.7 ps
=============================  ===========  ===========

Every worst path stays on the base's endpoint, except the shift-mode output
setup at SS, which is now ``apb_paddr[4]`` to ``apb_prdata[9]`` through the
new OR gate. No path through the change was reported on its own.

4 Scan
======

Each used flop goes in front of the listed flop nearest to it on a leaf of
its own clock. It takes that flop's scan input and scan enable (a buffered
net of the ``scan_en`` tree, 2 or 4 inverters from the port) and drives its
scan input. The splices are given in the following table.

=====  =================================  ========  ==========  ============
Chain  In front of                        Distance  Base flops  Change flops
=====  =================================  ========  ==========  ============
15     ``u_regs.metric[0][15]`` (APB)     0.3 um    1,203       1,205
10     ``u_regs.iter_limit[3]`` (core)    1.4 um    1,285       1,286
9      ``u_control.flight_column[6][1]``  0.4 um    1,285       1,286
=====  =================================  ========  ==========  ============

``make scan_sim`` passed on the base and on the change, the latter with
``SCAN_NETLIST`` and ``SCAN_CHAIN_REPORT`` on the change folder's netlist and
listing and ``BUILD_DIR`` on the change folder, so that its report stays
there. The change's run traced 20,481 flops (148 idle spares off the chains,
152 on the base) and shifted 2,684 times (2,682 on the base)::

   chain  9  clk_core   1286 flops  in phase    1399 bits compared  0 missed  marker seen
   chain 10  clk_core   1286 flops  in phase    1399 bits compared  0 missed  marker seen
   chain 15  clk_apb    1205 flops  inverting   1480 bits compared  0 missed  marker seen

Chains 9 and 10 each gained one inversion, so they now shift in phase where
the base's invert, and a test program of the base must take that.

5 Fit
=====

The change fits the islands. Every base net tapped lies within 20 um of its
gate, no island needs another cell type and every worst slack of the base
holds. A second change on the CTRL register or the converged flags would
need the next islands, as the APB and page islands have no AO22 left.

Weaknesses
==========

* ``full_iter_core_n`` runs 82 um from the core island to the page island,
  and the paths through the change were not timed on their own.
* The script names nets of the base's repair steps (``net327``,
  ``net4839``, ``net138``). A rebuilt base must first equal
  ``eco/base.digest``, and each name is checked before any edit.
* ``goals``, gate-level simulation, DRC, LVS, IR drop and power were not run
  on the change. The unit testbenches were not rerun for this trial. The
  committed ones fail on the patched RTL (ID reads ``0x514C4402``, and
  ``decode_control_tb`` has no ``full_iter`` port), and the model and the
  specification are not updated.
