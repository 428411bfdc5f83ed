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
``qlc_ldpc.gds``           layout, SRAM cells as outlines only (section 10)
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
stage. ``scan_en`` and ``scan_mode`` have no arc in the functional model. The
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
reset must be held low for at least two periods of its clock to be seen. Each
domain can be reset alone. The sequence at the ports is listed in the
following table (interface, section 6). Its cycle counts are read from the
RTL and were not measured by a testbench.

====================  ==========================================================
Port edge             Behaviour at the ports
====================  ==========================================================
``rst_core_n`` falls  Within four ``clk_core`` cycles ``bin_tready``,
                      ``res_tvalid`` and ``irq`` are low. Stripes in progress
                      end, held beats are dropped and the result packet in
                      progress stops.
``rst_core_n`` rises  The internal core reset ends about seven ``clk_core``
                      cycles later (two synchroniser stages and five of
                      stretch). The APB side then sends the configuration and
                      the committed table again without any register access,
                      and ``bin_tready`` rises once the table is loaded.
``rst_apb_n`` falls   ``apb_pready`` is low, so no transfer completes. The core
                      keeps decoding with the configuration and tables it
                      holds.
``rst_apb_n`` rises   The internal APB reset ends about six ``clk_apb`` cycles
                      later (two stages and four of stretch). The first
                      transfer after that completes normally, and the APB side
                      sends its configuration to the core, which sets
                      ``ITER_LIMIT`` to 16 and ``IRQ_EN`` to 0.
====================  ==========================================================

In the bench's core reset runs, ``bin_tready`` rose 20 to 37 ``clk_core``
cycles after ``rst_core_n`` rose, and a beat offered from the first cycle was
held until then (``make first_beat``, on the RTL at 32 lanes).

At power-up both resets are asserted together and can be released in either
order. A table must then be committed before the first stripe, because
``bin_tready`` stays low until a bank holds a table (interface, section 5.4).
While ``scan_mode`` is 1 the synchronisers are bypassed and each reset port
acts on its registers directly.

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
===================================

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
3. ``make signoff-change CHANGE=NAME`` runs sign-off on the change with the
   same limits: the base layers, pins, pin order and outline are held
   against the rebuilt base, no cell may be added, removed, moved or
   resized, the changed netlist must equal the patched RTL's, and crossings
   and timing must pass. A new crossing is listed in the change's own
   configuration under the spare's name. A whole ``signoff`` run of the
   change is needed before its masks are released.
4. A used spare flop is spliced into a scan chain of its own clock (chain 15
   for ``clk_apb``), with its scan enable on the ``scan_en`` tree, which
   lengthens that chain. The parent's scan patterns must take the new length
   and polarity from the change's chain listing.

The planned first change, ``CTRL.FULL_ITER``, was laid out this way on the
release 2.1 base as a trial (``runs/trial-full-iter.rst``); it is not part of
release 2.1.

10 Limits of the views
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
