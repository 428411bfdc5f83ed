.. ===========================================================================
.. eco-stage.rst : the ECO stage on the routed database
.. ===========================================================================

=======================
ECO stage
=======================

The repair on extracted wires used to run at the end of the route stage. It
is now a stage of its own, ``make eco`` (``flow/eco.tcl`` with the block's
``flow/qlc_ldpc/eco.tcl``), between routing and fill, from commit
``1ffa2ec`` on. The stage extracts the routed block, counts the violations
(setup at SS, hold at SS and FF, slew, capacitance and fanout), repairs them,
legalises, routes only the changed nets and extracts again. It writes the
counts before and after to ``reports/eco_repair.txt`` and each added or
resized cell to ``reports/eco_cells.txt``. With nothing violating it skips
the repair and the routing and writes the block unchanged.

The report of the release build (commit ``1281d89``, 8 threads) is the
following. A 4-thread build of the same scripts gave the same figures.

.. code-block:: text

   on extracted wires                   before        after
   setup worst slack, slow                -2.0          0.6
   setup TNS, slow                        -8.1          0.0
   setup failing ends, slow                  4            0
   hold worst slack, slow                 21.1         21.1
   hold worst slack, fast                  8.6          9.2
   max slew pins                             0            0
   max capacitance pins                      0            0

   cells added                        142
     BUFx2_ASAP7_75t_L                142
   cells resized                       55
     BUFx4_ASAP7_75t_L                 52
     SDFHx4_ASAP7_75t_SL                1
     INVx8_ASAP7_75t_SL                 1
     INVx11_ASAP7_75t_SL                1

The sign-off timing of the 4-thread build was compared with the same build
whose route stage still held the repair. Both gave the figures in the
following table (``signoff run --only slack,electrical``, 36 of 36 and 13 of
13 items passed).

===============================  ===============  ===============
Figure                           Repair in route  ECO stage
===============================  ===============  ===============
Setup, functional mode, SS       +78.9 ps         +78.9 ps
Hold, functional mode, FF        +8.8 ps          +8.8 ps
Hold, functional mode, SS        +23.0 ps         +23.0 ps
Setup, shift mode, SS            +1,245 ps        +1,245 ps
===============================  ===============  ===============

The stage was run again on its own output. It reported no violation, changed
no cell, and wrote a DEF equal to its input. It was seen to fail once: with
40 routing obstructions placed on M2 and M3 where the repair puts its first
hold buffers, the stage stopped with ``check router violations failed with
3961 faults`` and wrote no database.

Weaknesses
==========

* The flow's worst setup ends are scan-enable paths into the committed table
  (``u_regs.committed*/SE``), because the flow's constraints leave
  ``scan_en`` free, where sign-off's modes hold it. The stage therefore
  repairs paths that sign-off does not time, and sign-off's worst path
  (+78.9 ps) is not one that the stage sees.
* The route stage's own report, in the session that routed, gave -5.2 ps and
  8 failing ends, where a new session extracting the same database gives
  -2.0 ps and 4. The cause was not found.
* The hold repair pads 208 ends that already meet hold by the 2 ps margin.
  Since the stage only repairs when something violates, a routed block that
  met setup would keep none of these buffers.
* The router's report leaves out violations among cells, fill and
  blockages, so the stage check cannot see them. Sign-off's routing and DRC
  checks cover them.
