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
crossing in ``signoff/qlc_ldpc-full_iter.toml``. It is not released. A
second pass, with ``full_run`` cleared in the core reset and the cells named
by synthesis checked before any edit, is recorded in
``full-iter-change.rst``.

It was laid on the release 2.1 base (release 2.0's pins, 77 islands; the
layout of ``eco/base.digest``) in the build folder
``/var/cache/qlc_ldpc/h-trial3``, whose base a clean ``make check_base`` had
rebuilt in an empty folder. Every figure below comes from that build, with
the change script of this commit, unless named otherwise: ``make
metal_change CHANGE=full_iter THREADS=8``, ``make signoff-change
CHANGE=full_iter THREADS=4`` and ``make scan_sim`` on the change folder.
The base's own figures are those of the partial sign-off of the same layout
(``/var/cache/qlc_ldpc/s10``, ``runs/spare-cells.rst``).

Earlier trials
==============

* On the candidate of ``2544171`` (73 islands) the first script passed
  frozen, equiv, crossings and slack. It named islands, repair buffers,
  clock leaves, scan-enable nets and chain neighbours of that layout, and 7
  of its 25 checks on base cells failed on the next netlist.
* On the 76-island base of ``eae9c52`` the second script (islands and chain
  neighbours chosen by rule, 28 base pins checked by name) passed the same
  four checks and the shift (4 flops, 17 gates, 50 nets touched, setup and
  hold unchanged at +18.8 and +9.0 ps).
* On the present base that script stopped before its first edit: the APB
  and the core registers lie nearest to the same island
  (``spare_r478_c3797``, 10.4 and 1.4 um), and five of its checks on base
  pins found other nets. Repair had rewired an inverter pair (the net that it
  used as "CTRL not selected" is here CTRL selected) and renamed or removed
  buffers, and one check that passed, on ``net327``, named a net that now
  carries ``apb_pwdata[21]`` rather than ``[9]``.

The script was therefore rewritten to choose every island and every base net
by rule, from the registers, ports and gate pins that they serve.

1 Logic
=======

The script takes the islands by rule. For each group of gates it measures
every island from a base register that the group copies, to the island's
outline, and takes the pairs nearest first, each group and each island once:
the core group (``u_regs.irq_enable_core``) takes ``spare_r478_c3797`` at
1.3 um, the page group (``u_control.converged[1]``) ``spare_r431_c4201`` at
8.6 um, and the APB group (``u_regs.irq_enable``), whose nearest island the
core group holds, ``spare_r431_c3393`` at 15.4 um.

The base nets are found by the registers, ports and gate pins that they
serve, never by the names that repair gave them:

* The new CTRL bit copies CTRL.IRQ_ENABLE (bit 8). Its register's D gate is
  ``q & hold | apb_pwdata[8] & write``: the script takes the hold net from
  the term that reads the register's own value, and the write strobe from
  the other term, whose second net it traces back through buffers and
  inverters to the port ``apb_pwdata[8]`` (``_078564_`` and ``_078562_``).
* The word load is the other net of the term of ``cfg_word[5]``'s D gate that
  reads IRQ_ENABLE (``_078334_``).
* The one other gate that reads IRQ_ENABLE must drive ``apb_prdata[8]``
  through buffers alone; its term with IRQ_ENABLE gives the CTRL select
  (``_067258_``).
* Read data bit 9 is the net ahead of the buffers of the port
  ``apb_prdata[9]`` (``net138``), and every load of it moves to the new OR.
* ``apb_pwdata[9]`` is the net of the port's buffer tree (buffers only)
  whose driver stands nearest the APB island (``net7464``, 3.2 um).
* The core copy follows ``irq_enable_core``, whose D gate is
  ``capture & cfg_word[5] | q & hold``: the capture is the two other nets of
  the term that reads ``cfg_word[5]`` (``_074691_``, ``_046991_``), the hold
  the other net of the term that reads the register (``_074680_``).
* The page side uses cells that synthesis named (the phase decode and each
  page's ``flipped`` flag); the script checks 11 of their pins and the two
  version ties by name.

Each rule stops the script when it finds no net or more than one. The
equivalence check then proves the result against the patched RTL. A copy of
the script whose read-gate rule named ``apb_prdata[10]`` stopped before any
edit, as it should::

   change: _125627_ does not drive apb_prdata[10]

The committed script, run again by hand at 4 threads into a folder of its
own, wrote a ``final.def`` equal to the build's.

The spare flops have QN alone, so a register's true value comes from an
inverter. Each page's ``converged_now`` AO221 has its ``~flipped`` input
gated with ``~full_run``. The cells used are listed in the following table,
with the distance from the spare to the nearest base pin of each net tapped
(Manhattan, cell origins).

======  ========  ===============================================  ==============================
Island  Cell      Function                                         Taps (distance)
======  ========  ===============================================  ==============================
APB     sdfh_0    ``u_regs.full_iter``, clk_apb leaf 36            nearest sink of the leaf 23.0 um
APB     inv_0     ``full_iter``                                    own flop
APB     ao22_0    D, ``q & hold | pwdata[9] & write``              hold 17.3, pwdata[9] 3.2,
                                                                   write 15.8 um
APB     and2_0    ``select_ctrl & full_iter``                      CTRL select 12.9 um
APB     or2_0     read data bit 9                                  ``net138`` 13.7 um, its load
                                                                   113.8 um (at the west edge)
APB     sdfh_1    ``u_regs.cfg_word[7]``, leaf 36                  nearest sink 21.7 um
APB     nor2_1    hold, ``cfg_word[7] & ~load``                    word load 19.6 um
APB     ao22_1    D, ``load & full_iter | hold``                   word load 16.8 um
core    sdfh_0    ``u_regs.full_iter_core``, clk_core leaf 104     1.5 um
core    inv_0     ``cfg_word[7]``                                  APB island flop 37.5 um
core    inv_1     ``full_iter_core``                               own flop
core    and2_0    capture                                          7.7 and 6.4 um
core    ao22_0    D, ``capture & cfg_word[7] | q & hold``          hold 2.6 um
page    sdfh_0    ``u_control.full_run``, clk_core leaf 133        0.8 um
page    nor2_0    hold, ``full_run & ~take``                       PHASE_TAKE 11.8 um
page    nor2_1    load, ``take & full_iter_core``                  12.9 um, core flop 38.3 um
page    or2_0     D, ``load | hold``                               own gates
page    and2_0/1  pages 0, 1, ``~flipped & ~full_run``             flipped 14.5 and 17.0, AO221
                                                                   15.8 and 16.5 um
page    ao22_0/1  pages 2, 3, AND with B on the tie                flipped 8.2 and 8.1, AO221
                                                                   10.1 and 10.4 um
======  ========  ===============================================  ==============================

The change takes 4 flops and 17 gates. The APB island keeps 3 NAND2, 2
NOR2, INV, AND2, OR2, XOR2 and BUF and no AO22. The core island keeps one
flop and 12 gates (an AO22 among them), and the page island one flop and 9
gates (no AND2 or AO22).

2 Layout
========

``make metal_change`` first ran ``check_base`` (``equals
eco/base.digest``), then ran the stage. It reported 920,158 instances, none
added, removed, moved or resized, 51 nets touched and 49 rerouted (the two
others are the open nets of the version pairs, one pin each and no wire). The detailed
router left 5 violations after its first pass, 1 after the second and none
after the third, and the antenna check passed. The 49 rerouted nets grew
from 423 um to 808 um of wire. The longest are the read data net to the
west edge (``read_data_9``, 117.5 um, where ``net138`` ran 110.1 um), and
the two that run between islands, ``full_iter_core_n`` (40.0 um) and
``full_iter_word_n`` (39.8 um). ``clknet_leaf_36_clk_apb`` grew from 25.1 um
to 47.2 um with the two APB flops, which stand 22 um from its other sinks.

3 Sign-off
==========

``make signoff-change CHANGE=full_iter BUILD=/var/cache/qlc_ldpc/h-trial3
THREADS=4`` ran in 23 minutes into ``signoff/change-full_iter`` of the
build, and ended ``SIGNOFF PARTIAL`` with its four checks passed. The
verdicts are listed in the following table.

=========  ==========  ======================================================
Check      Result      Figures
=========  ==========  ======================================================
frozen     PASS 4/4    cells added, removed, resized, moved 0, nets rerouted
                       49, base layers, pins, pin order and outline unchanged
equiv      PASS 6/6    20,481 of 20,481 registers, 167 outputs, 2,412 macro
                       inputs proved
crossings  PASS 7/7    1,187 crossings, ``qualified/spare_r431_c3393_sdfh_1``
                       with 1
slack      PASS 36/36  worst setup +14.5 ps, worst hold +5.3 ps
=========  ==========  ======================================================

The base's worst slacks (its partial sign-off) and the change's are compared
in the following table.

=============================  ===========  ===========
Figure                         Base         Change
=============================  ===========  ===========
Setup, functional, SS          +14.6 ps     +14.5 ps
Setup, functional, FF          +205.5 ps    +206.6 ps
Hold, SS                       +26.8 ps     +24.0 ps
Hold, FF                       +9.3 ps      +5.3 ps
Setup, shift mode, SS          +901.3 ps    +901.7 ps
=============================  ===========  ===========

Setup keeps the base's worst endpoint. The worst hold at both corners is now
a path of the splice: ``u_regs.committed[21][7]`` QN to the scan input of
``spare_r431_c3393_sdfh_0``, a wire of 1.8 um, whose capture clock arrives
4 ps later than the base's flop there (leaf 36 with the APB flops at its far
end). It meets the 8 ps hold uncertainty with 5.3 ps to spare at FF. Paths
through the change at SS: the converged flags' D pins have +372 ps (+391 ps
on the base), the spare flops' D pins +402 ps and more, and the output setup
of ``apb_prdata[9]`` +981 ps (+1,000 ps on the base).

4 Scan
======

Each used flop goes in front of the listed flop nearest to it on a leaf of
its own clock. It takes that flop's scan input and scan enable (a buffered
net of the ``scan_en`` tree) and drives its scan input. The splices are
given in the following table.

=====  ======================================  ========  ==========  ============
Chain  In front of                             Distance  Base flops  Change flops
=====  ======================================  ========  ==========  ============
15     ``u_regs.committed[30][7]`` (APB)       1.6 um    1,203       1,205
10     ``u_regs.irq_enable_core`` (core)       1.5 um    1,285       1,286
9      ``u_control.flight_column[4][2]``       0.8 um    1,285       1,286
=====  ======================================  ========  ==========  ============

``make scan_sim BUILD_DIR=/var/cache/qlc_ldpc/h-trial3/qlc_ldpc-full_iter``
passed: it traced 20,481 flops on 16 chains (150 idle spares off the chains,
154 on the base) and shifted 2,684 times::

   chain  9  clk_core   1286 flops  in phase    1399 bits compared  0 missed  marker seen
   chain 10  clk_core   1286 flops  in phase    1399 bits compared  0 missed  marker seen
   chain 15  clk_apb    1205 flops  inverting   1480 bits compared  0 missed  marker seen

Chains 9 and 10 each gained one inversion, so they now shift in phase where
the base's invert, and a test program of the base must take that.

5 Fit
=====

The change fits the islands. Every base net tapped lies within 20 um of its
gate except the read data load (at the port's buffers on the west edge) and
the links between islands, no island needs another cell type, and setup
holds the base's figures. Hold at FF lost 4 ps on the splice. A second
change on the CTRL register or the converged flags would need the next
islands, as the APB and page islands have no AO22 left.

Weaknesses
==========

* The APB island is the second nearest to the APB registers (15.4 um),
  since the core group holds the nearest, and the two APB flops stretch
  their clock leaf by 22 um. The splice there sets the worst hold (+5.3 ps
  at FF).
* The OR on read data bit 9 stands 114 um from the port's buffers, so that
  net runs back across the block; it costs 19 ps of the port's 1,000 ps.
* The page side and the version ties are still found by the names that
  synthesis gave their cells; a new synthesis would stop the script there.
* ``goals``, gate-level simulation, DRC, LVS, IR drop and power were not run
  on the change. The unit testbenches were not rerun for this trial. The
  committed ones fail on the patched RTL (ID reads ``0x514C4402``, and
  ``decode_control_tb`` has no ``full_iter`` port), and the model and the
  specification are not updated.
