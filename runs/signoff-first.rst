.. ===========================================================================
.. signoff-first.rst : first whole sign-off run on a routed GDS
.. ===========================================================================

=======================
First whole sign-off
=======================

The first whole run of the sign-off command read the routed, filled GDS of the
RTL of commit ``3045e91`` at 16 lanes, built with the flow of commit
``d2440db``. It was stopped after 72 minutes, with DRC at 98 of 141 windows,
once the faults below were known. The report's lines, in part:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:382488: ERROR: Cannot add cell
                      `\macro_clock_root' because a signal with the same name was already created
   PASS  lvs          7 of 7 items passed, 777 s
   PASS  grid         7 of 7 items passed, 894 s
   PASS  coverage     3 of 3 items passed, 972 s
   FAIL  parasitics   SS: 27 of 85217 loaded nets have no or partial parasitics:
                      macro_clock_root, u_bins\[0\].u_sram.u_macro_clock_1, ...
   FAIL  electrical   port_buffers: 39 ports meet logic with no buffer or pad between
   FAIL  slack        hold/func/SS: -0.023706 ns, u_post[2].u_sram.u_macro/rd_out[185]
                      to u_demapper.post_hold[633]; 876 of 39026 endpoints miss
   PASS  macros, exceptions, constrained, clocks, sdc, corners, routing, placement, size

The clock tree gave each SRAM clock buffer and its output net the same name,
which the sign-off's netlist reader refuses, so every check that reads the
final netlist stopped (rtl, equiv, structure, crossings, power, ir, gatesim).
The same nets had no parasitics in the timing runs, so the SRAM clocks arrived
too early at SS: 82 ps at the macro against 287 ps at the capturing flop, and
876 hold paths from the SRAM outputs failed. The buffers are now named apart
from their nets (commit ``e82670d``), and every switching port gets a buffer
after the first placement (commit ``e7ac5c3``).

A partial run on the rebuilt layout (``--only parasitics,slack,electrical,
crossings,structure``) then gave the following figures.

==========================  =====================  =====================
Check                       first run              rebuilt layout
==========================  =====================  =====================
parasitics                  27 nets missing        pass
electrical                  39 ports unbuffered    pass
setup slack (worst)         met                    +60.0 ps
hold slack (worst)          -23.7 ps at SS         +9.0 ps
crossings                   not read               one entry for shift
                                                   mode matched nothing
structure                   not read               unused register bits
                                                   and ignored inputs
                                                   not yet allowed
==========================  =====================  =====================

The shift-mode crossing entry was removed, since the command does not search
crossings in a mode that only shifts chains, and the unused bits and ignored
inputs are now allowed with their reasons. The second whole run is recorded
in ``signoff-second.rst``.
