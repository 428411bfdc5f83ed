.. ===========================================================================
.. integration.rst : notes for the chip that places the block
.. ===========================================================================

====================
Integration notes
====================

``qlc_ldpc`` is delivered as a flat hard macro on ASAP7 with its SRAMs inside.
Two instances serve the controller's 16 channels. The ports, registers and
their behaviour are in the interface document, and the design in the
specification. The figures here are from the layout of the run named in
``runs/README.rst``. The outline is fixed at 320.544 x 214.920 um
(specification, section 9.1).

1 Views
=======

``make views`` writes the hand-off views from the final layout into
``build/qlc_ldpc/views/``, and reads them back with a check that compares their
ports with the netlist. The views are listed in the following table.

=========================  =================================================
File                       Contents
=========================  =================================================
``qlc_ldpc.lef``           abstract: outline, M4 signal pins, M9 supply pins,
                           every layer in use blocked over the outline
``qlc_ldpc.gds``           layout, SRAM cells as outlines only (section 2)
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
them on M9.

The ten SRAM cells in the GDS carry only their outline. The kit ships no
layout for the fakeram macros, and drawn from their LEF view they break the
M4 spacing rule inside the macro (``runs/drc-macros.rst``). The parent streams
the SRAM layouts in by cell name (``fakeram7_256x256``, ``fakeram_256x128``,
``fakeram7_64x256``).

3 Timing models
===============

Each timing model is written in a session that loads its own corner alone,
because with both corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the parent. The models are written
from the functional constraints without the port driving cells, which the
parent's own drivers replace. They contain the block's 5% derates and the 10%
on the typical-only SRAM views, so the parent must not derate the model cell
again. The SRAM timing rests on a typical-only view, so every figure that
passes through a macro is an estimate.

The model keeps no exception that ends on a register pin. The reset ports
``rst_core_n`` and ``rst_apb_n`` therefore have a plain setup arc and no hold
arc, in place of their bound of one core period into the first synchroniser
stage. ``scan_en`` and ``scan_mode`` have no arc in the functional model. The
shift mode is given by ``qlc_ldpc_shift.sdc`` with the netlist and the SPEF.

4 Clocks and resets
===================

``clk_core`` runs at 833 ps and ``clk_apb`` at 10 ns, asynchronous to each
other. The port budgets count from the mean clock arrival at the block's
registers, which the timing models carry as the clock latency, so the parent
balances its own tree against that latency. The resets are asserted
asynchronously and enter each domain through a two-stage synchroniser inside
the block. Each domain can be reset alone (interface, section 6).

5 Power
=======

The static IR-drop limit of 2% per rail is shared between the block and the
parent, since their drops add. The block's own drop, fed over its M9 pins
with the SRAM power counted as the specification states, is given in the
sign-off records, and the parent's grid must keep the sum within the limit.

6 Scan
======

Full scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the ``clk_core`` registers and chain 15 the ``clk_apb`` registers, so no
chain crosses a domain. ``scan_mode`` bypasses the reset synchronisers, and
``scan_en`` selects the shift path and holds every clock gate open. The
chains are stitched after placement, so their order is given by the layout
(``build/qlc_ldpc/reports/scan_chains.txt``).
