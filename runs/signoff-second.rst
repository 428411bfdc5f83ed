.. ===========================================================================
.. signoff-second.rst : second whole sign-off run, both modes
.. ===========================================================================

========================
Second whole sign-off
========================

The second whole run of the sign-off command read the routed, filled GDS of
the RTL of commit ``3045e91`` at 16 lanes, built with the flow of commit
``e7ac5c3`` (ports buffered, clock buffers named apart from their nets,
synchronisers whole in the scan chains). Both modes, func and shift, were
timed at SS, TT and FF. The run took 58 minutes on 8 cores. Its verdict:

.. code-block:: text

   SIGNOFF FAIL qlc_ldpc (not signed off): 25 passed; failed: ir, drc, record;
   open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The lines of the checks that did not pass:

.. code-block:: text

   FAIL  ir      drop/VDD: 2.2334 % (at most 2), 15.6 mV at _098816_ (83.943, 162.27)
                 drop/VSS: 2.1929 % (at most 2), 15.4 mV at _081098_ (84.429, 160.92)
   FAIL  drc     rule/M4.S.2: 156 of 'Min. horizontal spacing between M4 : 40nm'
                 at (135.10, 134.46) ... and 153 more; stock blocks have none
                 note: the deck ran on 141 of the die's 704 windows
   OPEN  goals   bench_iteration_cycles: 5238 (at most 3000)
   ERROR record  runs/signoff.csv has no row for qlc_ldpc

Its main figures are listed in the following table.

============================  ===============================
Figure                        Value
============================  ===============================
Setup slack (worst)           +60.0 ps
Hold slack (worst)            +9.0 ps
Clock skew / latency          20.9 ps / 257 ps
Port register skew            9.6 ps
Placed cells                  80,502
Utilisation                   56.0%
Wire length                   719,625 um
Router violations             0
Power (workload, TT)          109.2 mW, of which 67.9 mW macros
Static IR drop                2.23% (VDD), 2.19% (VSS)
DRC markers beyond stock      156 (M4.S.2)
Mutants caught                29 of 30, 17 of 20 in control
============================  ===============================

The IR drop is worst on the M1 rails of the engine channels beside the
posterior macros, and is spread over the whole core at 8 to 12 mV, so the
rails are fed too sparsely: the M5 straps stood 10.8 um apart. A rebuild with
M5 straps every 5.4 um is recorded in ``grid-m5.rst``.

The M4 spacing markers stand in four columns at x = 79, 135, 205 and 261 um,
which are the M4 pin edges of ``u_post[0]`` to ``u_post[3]``, at the pin
escapes of the routed signals. The router's own checker and the sign-off
routing check found no violation there. The cause was not found in this run,
and the item is listed as pending.

The record check needs ``runs/signoff.csv``, which a run with ``--record``
writes. Not run here: a sign-off of the project's own checks, which are
reported separately in ``own-checks.rst``.
