.. ===========================================================================
.. integration.rst : notes for the chip that places the block
.. ===========================================================================

====================
Integration notes
====================

``qlc_ldpc`` is delivered as a flat hard macro on ASAP7 with its SRAMs inside.
Two instances serve the controller's 16 channels. The ports, registers and
their behaviour are in the interface document, and the design in the
specification. The outline is fixed at 324.540 x 217.620 um (specification,
section 9.1). The measured figures in section 7 are generated from the views
and reports of one build, which that section names with its run and commit.

Release 2.4 is a new synthesis and layout of an RTL whose APB port
completes transfers only before its registers are reset, so that no
``DONE`` clear is lost to an APB reset, on the footprint and pins of release
2.1 (section 12).

Release 2.3 is a new synthesis and layout with ``CTRL.FULL_ITER`` in its RTL
and the repair of a power-up fault, on the footprint and pins of release 2.1
(section 11).

Release 2.2 is release 2.1 with one change in the metal and via layers,
``CTRL.FULL_ITER``, so both share every base layer (section 10).

Release 2.1 keeps release 2.0's footprint, pin positions, ports, clocks,
modes, scan chains and latencies, so a parent laid out for release 2.0 takes
it unchanged. It adds spare cells to the base layers and a version byte that
a metal change can set, and a change made in the metal and via layers alone
is signed off against a digest of the released base (section 9).

Release 2.0 runs 32 lanes an engine. Its footprint, its pin positions and its
scan chain lengths differ from those of release 1.0 (16 lanes, commit
``1281d89``, die 320.544 x 214.920 um, chains of 1,185 to 1,203 flops), so a
parent laid out for release 1.0 must take the new abstract and rebalance its
scan connections. The ports, registers, clocks, modes and latencies are
unchanged.

1 Views
=======

``make views`` writes the hand-off views from the final layout into
``build/qlc_ldpc/views/``, and reads them back with a check that compares their
ports with the netlist. The views of release 2.1 were built in its release
sign-off, from a clean clone of commit ``3f22731``
(``runs/signoff-21-release.rst``), whose views check passed; those of
release 2.0 in its own, from commit ``5bf3bda``. The views are listed in the
following table.

=========================  =================================================
File                       Contents
=========================  =================================================
``qlc_ldpc.lef``           abstract: outline, M4 signal pins, M9 supply pins,
                           every layer in use blocked over the outline
``qlc_ldpc.gds``           layout, SRAM cells as outlines only (section 13)
``qlc_ldpc_ss.lib``        timing model at SS, functional mode
``qlc_ldpc_ff.lib``        timing model at FF, functional mode
``qlc_ldpc.v``             netlist without filler cells
``qlc_ldpc.spef``          extracted parasitics of the final layout
``qlc_ldpc_func.sdc``      constraints of the functional mode
``qlc_ldpc_shift.sdc``     constraints of the scan shift mode
=========================  =================================================

2 Layout
========

The signal pins are on M4, the bins, APB, clock, reset and scan inputs on the
west edge and the results, the interrupt and the scan outputs on the east
edge. The block routes its signals on M2 to M7, and its power on M8 and M9.
The supply pins VDD and VSS are the block's M9 straps, and the parent joins
them on M9. The pins and straps are placed as listed in sections 7.2 and 7.3.

3 Timing models
===============

Each timing model is written in a session that loads its own corner alone,
because with both corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the parent. The models are written
from the functional constraints without the port driving cells, which the
parent's own drivers replace. They contain the block's 5% derates and the 10%
on the typical-only SRAM views, so the parent must not derate the model cell
again.

The model keeps no exception that ends on a register pin. The reset ports
``rst_core_n`` and ``rst_apb_n`` therefore have a plain setup arc and no hold
arc, in place of their bound of one core period into the first synchroniser
stage. From release 2.3 ``rst_apb_n`` also has such an arc against
``clk_core``, into the core's synchroniser of the APB reset. ``scan_en`` and ``scan_mode`` have no arc in the functional model. The
shift mode is given by ``qlc_ldpc_shift.sdc`` with the netlist and the SPEF.

4 Clocks and resets
===================

4.1 Clocks
----------

``clk_core`` runs at 833 ps and ``clk_apb`` at 10 ns, asynchronous to each
other. The port budgets count from the mean clock arrival at the block's
registers, which the timing models carry as the clock latency, so the parent
balances its own tree against that latency. The latency of each clock and
corner is listed in section 7.4, and the port budgets in section 7.5.

4.2 Reset sequence
------------------

``rst_core_n`` and ``rst_apb_n`` are active low and can be asserted at any
time, without regard to either clock. Each enters its domain through a
two-stage synchroniser on its own clock, and the registers behind it are reset
on clock edges. Both clocks must therefore run while a reset is low, and a
reset must be held low for at least two periods of its clock. A shorter pulse
on ``rst_apb_n`` is not allowed, because the APB side can miss it. The core's
power-up hold of the APB side's requests is timed for a ``clk_apb`` period of
at most 16 ns (specification, section 8.2). Each
domain can be reset alone. The sequence at the ports is listed in the following
table (interface, section 6). The cycles of ``apb_pready`` were measured by
the bench case ``apb_reset_clear_probe`` with every fall at least 0.5 ns from
a ``clk_apb`` edge (``runs/apb-reset-clear.rst``). The other cycle counts are
read from the RTL and were not measured by a testbench.

====================  ==========================================================
Port edge             Behaviour at the ports
====================  ==========================================================
``rst_core_n`` falls  Within four ``clk_core`` cycles ``bin_tready``,
                      ``res_tvalid`` and ``irq`` are low. Stripes in progress
                      end, held beats are dropped and the result packet in
                      progress stops.
``rst_core_n`` rises  The internal core reset ends about seven ``clk_core``
                      cycles later (two synchroniser stages and five of
                      stretch). The APB side then sends the configuration
                      and, if ``TABLE_LOADED`` is set, the committed table
                      again without any register access, and ``bin_tready``
                      rises once the table is loaded.
``rst_apb_n`` falls   ``apb_pready`` falls after the second ``clk_apb``
                      edge that follows, or the third where the first edge
                      meets the fall, and the APB registers are reset one
                      edge later. A transfer that completes at one of those
                      edges takes effect, and a transfer that has not
                      completed waits until the reset ends (interface,
                      section 6.2). The core keeps decoding with the
                      configuration and tables it holds.
``rst_apb_n`` rises   The internal APB reset ends about six ``clk_apb`` cycles
                      later (two stages and four of stretch). The first
                      transfer after that completes normally, and the APB side
                      sends its configuration to the core, which sets
                      ``ITER_LIMIT`` to 16 and ``IRQ_EN`` to 0.
====================  ==========================================================

In the bench's core reset runs, ``bin_tready`` rose 20 to 37 ``clk_core``
cycles after ``rst_core_n`` rose, and a beat offered from the first cycle was
held until then (``make first_beat``, on the RTL at 32 lanes).

At power-up both resets must be asserted together, ``rst_apb_n`` before
``rst_core_n`` rises, and can be released in either order. A table must then be
committed before the first stripe, because ``bin_tready`` stays low until a
bank holds a table (interface, section 5.4). While ``scan_mode`` is 1 the
synchronisers are bypassed and each reset port acts on its registers directly.

5 Power
=======

The static IR-drop limit of 2% per rail is shared between the block and the
parent, since their drops add. The block's own drop, fed over its M9 pins
with the SRAM power counted as the specification states, is listed in section
7.3 with what it leaves to the parent's grid, which must keep the sum within
the limit.

6 Scan
======

Full scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the ``clk_core`` registers and chain 15 the ``clk_apb`` registers, so no
chain crosses a domain. ``scan_mode`` bypasses the reset synchronisers, and
``scan_en`` selects the shift path and holds every clock gate open. The
chains are stitched after placement, so their order is given by the layout
(``build/qlc_ldpc/reports/scan_chains.txt``). The length, domain, polarity and
shift time of each chain are listed in section 7.6.

.. include:: handoff_figures.rst

9 Spare cells and metal-only changes
====================================

The base layers hold 77 islands of 19 spare cells each, 1,463 cells in all,
on a grid over the standard-cell area (specification section 12). Every
register lies within 30 um of an island along the wires, and every register
of the APB registers, sequencer, egress and ingress within 20 um. An island
has two scan flops, three NAND2, three NOR2, two inverters, two AND2, two
OR2, two AO22, an XOR2 and an x4 buffer, all LVT, with a tie-low cell that
ties their inputs. Their outputs are open, and the flops' clock pins hang on
leaves of the core clock tree. The cells are named ``spare_rRRR_cCCCC_``
after their island's row and site. The spares are not in the scan chains
and change nothing that the parent sees: their leakage and the 154 added
clock sinks are part of the block's power and idle figures.

The version byte of ``ID`` (bits 7 to 0) is 1 in release 2.1. Each bit is a
tie-high and a tie-low cell side by side by the gate that reads it, so a
metal change can set the byte, and firmware can tell a changed block from
the base.

A change in the metal and via layers alone is made and signed off as
follows.

1. The change is a folder ``eco/NAME/`` with ``change.tcl``, which connects
   and disconnects pins of existing and spare cells and never adds, removes,
   moves or resizes a cell, and ``rtl.patch`` for the RTL (and tests) that
   the change implies. The script finds each base net by the register, port
   or gate pin that it serves, since repair names differ between layouts
   (specification section 12.4).
2. ``make metal_change CHANGE=NAME`` rebuilds the released base from the
   committed files, compares its digest with ``eco/base.digest`` and stops on
   any difference, so that the new masks can only fit the base that was
   released. It then patches and synthesises a copy of the RTL, runs the
   change on the routed base, routes only the touched nets, extracts,
   checks, and writes the GDS and views in ``build/qlc_ldpc-NAME``.
3. ``make signoff-change CHANGE=NAME`` runs every sign-off check on the
   change with the same limits: the base layers, pins, pin order and outline
   are held against the rebuilt base, no cell may be added, removed, moved
   or resized, the changed netlist must equal the patched RTL's, and the
   bench, timing, power, DRC and LVS checks run on the patched copy and the
   changed layout as on the base. ``make change-own-checks CHANGE=NAME``
   runs the project's own checks on them. A new crossing is listed in the
   change's own configuration under the spare's name. ``make signoff``
   signs off the base and then every change, and a change's masks are
   released when both pass with the release bars on one build.
4. A used spare flop is spliced into a scan chain of its own clock (chain 15
   for ``clk_apb``), with its scan enable on the ``scan_en`` tree, which
   lengthens that chain. The parent's scan patterns must take the new length
   and polarity from the change's chain listing.

The first change, ``CTRL.FULL_ITER``, is release 2.2 (section 10).

10 Release 2.2
==============

Release 2.2 is release 2.1 with one change in the metal and via layers
alone, ``CTRL.FULL_ITER``. Its base layers, footprint, pins, LEF, clocks,
modes and latencies are those of release 2.1, so a parent laid out for
release 2.1 takes it with new timing models and scan listings, and the
silicon of both releases shares every base layer. The figures of this
section come from the change's recorded run (``runs/signoff-22-record.rst``),
and the release run, which signed off the base and the change on one build
with the release bars, gave the same (``runs/signoff-22-release.rst``).

10.1 Register change
--------------------

``CTRL.FULL_ITER`` (bit 9, reset 0) makes every page of a stripe run to
``ITER_LIMIT`` and take its converged flag from the check pass at the limit
(interface, section 5.5). ``ID`` reads ``0x514C4402`` in release 2.2 and
``0x514C4401`` in release 2.1, so firmware reads the version byte before it
writes the bit. In release 2.1 the bit reads 0 and a write to it is ignored.

Firmware sets the bit where a decode of fixed length is wanted, for example
to measure the decoder's power at its worst or to give every stripe the same
latency. A decode with the bit set takes as long as one that does not
converge: 49,252 ``clk_core`` cycles from a stripe's last bin beat
to its packet's last beat at an ``ITER_LIMIT`` of 16 (41.0 us), against
9,236 cycles for the same stripe with the bit clear, whose slowest page
converged in its third iteration (bench case ``full_load`` and a longer run
of it in the simulator). The time is 2,852 + 2,900 x ``ITER_LIMIT`` cycles
at the two limits measured (2 and 16). The block's power during such a
decode is its full-load figure, 118.4 mW at TT (section 10.4), and the
average power rises with the share of decodes that would have converged
early.

10.2 Masks
----------

The change's GDS differs from release 2.1's in the metal and via layers M1
to M7 and V1 to V6, and in no layer below M1 (``make masks`` in the recorded
run, ``runs/signoff-22-record.rst``). The M1 layer differs in its shapes but
not in its drawn area: the new shapes are the landing pads of V1 vias inside
the cells' pins, and the XOR of the two M1 layers is empty. The masks to
reorder are therefore the following 12, and every other mask of release 2.1
is used again, M1, V7, M8, V8 and M9 among them.

=========  ===========================================
Layers     Masks
=========  ===========================================
metal      M2, M3, M4, M5, M6, M7
via        V1, V2, V3, V4, V5, V6
=========  ===========================================

10.3 Scan
---------

The four flops of the change are spare flops spliced into chains of their
own clock. The chains that changed are listed in the following table. Every
other chain keeps its length and polarity. A spare flop has only an
inverted output, so each splice adds one inversion to its chain.

=====  ============  =========  =========  ============  ============
Chain  Clock         2.1 flops  2.2 flops  2.1 polarity  2.2 polarity
=====  ============  =========  =========  ============  ============
9      ``clk_core``  1,285      1,286      inverting     in phase
10     ``clk_core``  1,285      1,286      inverting     in phase
15     ``clk_apb``   1,203      1,205      inverting     inverting
=====  ============  =========  =========  ============  ============

A test program of release 2.1 must take the new lengths of chains 9, 10
and 15 and the new shift phase of chains 9 and 10, whose ``scan_out`` now
gives the bit shifted in, not its complement. Each of the three chains
takes one or two shift cycles more.

10.4 Timing and power
---------------------

The figures of the change against release 2.1 are listed in the following
table, from the recorded run of the change (``runs/signoff-22-record.rst``)
and the release run of release 2.1 (``runs/signoff-21-release.rst``).

==============================  ================  ================
Figure                          2.1               2.2
==============================  ================  ================
Setup, functional, SS           +14.6 ps          +14.5 ps
Setup, functional, FF           +205.5 ps         +205.8 ps
Hold, FF                        +9.3 ps           +5.2 ps
Hold, SS                        +26.8 ps          +24.0 ps
Setup, shift mode, SS           +901.3 ps         +901.7 ps
Power at full load, TT          118.4 mW          118.4 mW
Idle standard-cell power        13.45%            13.44%
IR drop, VDD and VSS            1.42%, 1.29%      1.42%, 1.29%
==============================  ================  ================

The worst setup path is the base's (lane 24 of engine 0). The worst hold
path is a splice of the change, from ``u_regs.committed[21][7]`` to the scan
input of ``spare_r431_c3393_sdfh_0``. The parent takes the new timing
models, which differ from release 2.1's in the reads of ``apb_prdata[1]``
from ``apb_paddr`` (8 arcs more and up to 190 ps at SS, because bit 1 of the
version byte now reads 1 through the ``ID`` decode), in the APB setup arcs
of ``apb_paddr[7]`` to ``[9]`` (39 ps more at SS) and in the read of
``apb_prdata[9]`` (up to 33 ps), and elsewhere by 0.01 ps
(``make compare_views``). The LEF is equal to release 2.1's.

10.5 Spare cells left
---------------------

The change uses 23 spare cells in three islands: 4 flops and 19 gates. The
other 74 islands are untouched, so every register keeps an island with a
full mix within 30 um except in the three used ones. The cells left are
listed in the following table.

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Island      SDFH        NAND2       NOR2        INV         AND2        OR2         AO22        XOR2, BUF
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
APB         0           3           2           1           1           1           0           1, 1
page        1           2           1           1           0           1           0           1, 1
core        1           3           3           0           1           2           1           1, 1
all 77      150         230         228         150         150         152         149         77, 77
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The APB island (``spare_r431_c3393``, beside the APB registers) has no flop
or AO22 left, and the page island (``spare_r431_c4201``, beside the
sequencer's converged flags) no AND2 or AO22. A later change to ``CTRL`` or
to the converged flags takes the next islands, ``spare_r478_c3797`` and
those within 30 um of the registers that it copies.

10.6 Power-up fault
-------------------

Releases 2.1 and 2.2 have a power-up fault that release 2.3 repairs
(section 11). Their APB registers take the APB reset only at the fourth or
fifth ``clk_apb`` edge after ``rst_apb_n`` falls, and can hold power-up values
until then. Where the core's reset ends before that, a power-up value of the
table or configuration request loads a table that was never committed, or an
``ITER_LIMIT`` outside 1 to 16, and ``bin_tready`` rises before any
``COMMIT``. The bench's power-up cases on release 2.2's RTL showed it from a
start of all ones and from 10 of 16 random starts with ``rst_core_n``
released two core periods after the fall. A parent that uses release 2.1 or
2.2 avoids it by asserting ``rst_apb_n`` no later than ``rst_core_n`` and
keeping ``rst_core_n`` low until at least 60 ns (six ``clk_apb`` periods)
after ``rst_apb_n`` has fallen.

11 Release 2.3
==============

Release 2.3 is a new synthesis and layout of the RTL with ``CTRL.FULL_ITER``
(section 10.1) and the core's hold of the APB side's requests, which repairs
the power-up fault of section 10.6 (interface, section 6.2). ``ID`` reads
``0x514C4403``. The outline, the pin positions (``make check_floorplan``
compares them with release 2.0's table), the ports, clocks, modes and
latencies are those of releases 2.1 and 2.2, and the LEF is the same
abstract. Every mask is new, the timing models, netlist and SPEF are new,
and the scan chains have other orders and lengths, listed in the following
table from the release run's layout.

==========  ============  ==============  ==============
Chains      Clock         2.1 flops       2.3 flops
==========  ============  ==============  ==============
0 to 14     ``clk_core``  1,284 to 1,285  1,285 to 1,286
15          ``clk_apb``   1,203           1,205
==========  ============  ==============  ==============

The parent's rules for power-up and for ``rst_apb_n`` are those of section
4.2, and the workaround of section 10.6 is not needed. Release 2.3's figures
are in its release run (``runs/signoff-23-release.rst``).

12 Release 2.4
==============

Release 2.4 is a new synthesis and layout of an RTL in which ``apb_pready``
falls one ``clk_apb`` cycle before the APB registers are reset, an APB reset
alone starts no hold of the APB side's requests, and a ``DONE`` clear that
waits for a handshake is kept through the APB reset (interface, section 6.2).
Releases 2.1 to 2.3 can lose a ``DONE`` clear, or a ``CTRL`` write, that
completes at one of the first three ``clk_apb`` edges after ``rst_apb_n``
falls (``runs/apb-reset-clear.rst``). ``ID`` reads ``0x514C4404``. The
outline, the pin positions, the ports, clocks, modes and latencies are those
of release 2.3, and the parent's rules of section 4.2 are unchanged. Every
mask, the timing models, netlist and SPEF are new, and the scan chains have
other orders, with the lengths listed in the following table from the
release run's layout.

==========  ============  ==============  ==============
Chains      Clock         2.3 flops       2.4 flops
==========  ============  ==============  ==============
0 to 14     ``clk_core``  1,285 to 1,286  1,285 to 1,286
15          ``clk_apb``   1,205           1,205
==========  ============  ==============  ==============

The register tree is shorter than release 2.3's. At SS the mean arrival at
the ``clk_core`` registers is 264.9 ps, against 313.7 ps (section 7.4), so a
parent must take release 2.4's timing models and check its own paths to and
from the block again. The figures of section 7 are release 2.4's, from its
release run (``runs/signoff-24-release.rst``).

13 Limits of the views
======================

The views leave out or estimate the following.

* The SRAM timing rests on the macros' typical-only views, so every figure
  that passes through a macro is an estimate.
* The ten SRAM cells in the GDS carry only their outline. The kit ships no
  layout for the fakeram macros, and drawn from their LEF view they break the
  M4 spacing rule inside the macro (``runs/drc-macros.rst``). The parent
  streams the SRAM layouts in by cell name (``fakeram7_256x256``,
  ``fakeram_256x128``, ``fakeram7_64x256``).
* The sign-off run printed the notes listed in section 7.7 on what its checks
  left out or estimated.
