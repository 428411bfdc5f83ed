.. ===========================================================================
.. own-checks.rst : the project's own checks on the routed layout
.. ===========================================================================

=============
Own checks
=============

The project's own checks cover what the sign-off command does not measure.
They were run on the routed layout of the flow with M5 straps every 5.4 um
(``grid-m5.rst``), RTL of commit ``3045e91``, with ``make`` and the targets
named below. Each was seen to fail once on a broken copy of its input.

===================  ======  =================================================
Check                Result  Figures
===================  ======  =================================================
``check_floorplan``  pass    utilisation, keep-outs, pin sides, macro
                             orientation, 16 chains (chain 15 the 627 clk_apb
                             flops), routing layers M2 to M7, worst
                             layer-control register 28 sinks
``outline``          pass    aspect 1.501, starting utilisation 52.01%
``xcheck``           pass    no control output unknown after reset, RTL and
                             synthesised netlist from an all-X start
``latency``          pass    engine 7 cycles on every pass-2 read, demapper
                             11 cycles at most, at the SRAM wrapper ports
``slvt_share``       pass    4.2% of the standard cells
``scan_sim``         pass    flush and marker through all 16 chains of the
                             routed netlist
``clock_tree``       fail    skew 23.3 ps (SS) and 21.3 ps (FF), insertion
                             274 ps at SS, but the SRAM clock lead at FF is
                             14.9 to 44.2 ps on u_post[1..3] and u_llr_tail
                             against 45 to 75 ps
``idle_power``       pass    13.51% of full load at TT, with the clock
                             network 40.4% of the idle power
===================  ======  =================================================

The east posterior macros sit far from the clock port on the west edge, and
their own chains from the SRAM clock root arrive late, so the flow hangs them
on a register-tree net within reach, whose lead at FF is smaller. Hold into
those macros is met by buffers, and the sign-off hold check passes with
+9.0 ps, but the plan's aim of a lead set at the fast corner is not met there.
The item is pending.

The first attempt to run ``idle_power`` on this layout failed before
simulating, because the simulator's seed variable had lost its default when
an unused target was removed; the variable is now set where it is used.
