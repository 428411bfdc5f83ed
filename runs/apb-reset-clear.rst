.. ===========================================================================
.. apb-reset-clear.rst : DONE clear against the APB reset
.. ===========================================================================

=================================
DONE clear against the APB reset
=================================

1 Cause and fix
===============

Up to release 2.3, ``apb_pready`` was the APB side's internal reset, which
falls only after the third ``clk_apb`` edge that follows the fall of
``rst_apb_n``. The core's hold of the APB side's requests began one to three
core cycles after the fall, so a ``DONE`` clear that completed at the first
or second edge raised its request while the core already ignored it, and the
APB reset then took the request back. A clear at the third edge was reset
before its request could rise. In each case ``IRQ_STATUS`` read 1 after the
reset, and a ``CTRL`` write at those edges was lost the same way.

From release 2.4 (commit ``784e52f``) ``apb_pready`` and the transfer strobe
come from the synchroniser's second stage, so the port completes a transfer
only at the first two edges after the fall, one edge before the registers
are reset. Only a core reset that meets ``rst_apb_n`` low starts the hold,
and a ``DONE`` clear that waits behind a configuration handshake is kept
through the APB reset while the core's pending bit is 1 (specification,
section 8.2; interface, section 6.2).

2 Bench cases
=============

Two cases of the top-level testbench exercise the fix. The first runs in the
sign-off bench, the second in ``make reset_probe`` at both lane counts,
because the sign-off bench's runs must stay under 40 s together.

=========================  ==================================================
Case                       Stimulus
=========================  ==================================================
``apb_reset_clear``        A clear at the first, second and third edge after
                           the fall, one period before it and behind a
                           ``CTRL`` write, at two phases
``apb_reset_clear_probe``  (a) the first four of those clears, each at eight
                           phases of the fall spread evenly over the core
                           period, 32 runs; (b) a packet end that sets the
                           pending bit from 30 cycles before to 300 after a
                           clear, at four clear positions, 60 runs; (c)
                           ``rst_core_n`` moved with ``rst_apb_n`` at -3 to
                           +3 core cycles during a clear, then a commit and a
                           decoded stripe, 15 runs
=========================  ==================================================

The probe also checks ``apb_pready``: high at the first two edges after the
fall, low from the third edge to the fifth edge after the rise, and a clear
that waited completes at the sixth to eighth edge after the rise. Every
waiting clear completed at the seventh. A packet end is judged only where
the documents fix the outcome: at or before the clear's completion the bit
must read 0, and from the cycle in which ``irq`` falls it must read 1. In
the window between them, which the interface leaves open, 25 runs were
logged and not judged. ``irq`` fell 15 or 16 core cycles after a plain clear
and 123 or 124 after a clear kept behind ``CTRL``.

3 Results
=========

The results on the RTL of release 2.3 (commit ``6dfc3fc``) and release 2.4
(commit ``784e52f``, whose RTL is unchanged since) are listed in the
following table. Each probe run took 5 to 6 s in the simulator.

=========================  ======  =========================  ==============
Case                       Lanes   Release 2.3                Release 2.4
=========================  ======  =========================  ==============
``apb_reset_clear``        32, 16  20 errors each             pass
``apb_reset_clear_probe``  32, 16  5,004 errors each          pass
=========================  ======  =========================  ==============

On release 2.3's RTL the probe found, at each lane count, 32 clears of part
(a) lost, 107 edges at which ``apb_pready`` was high where it must be low,
76 errors in part (b) and 15 in part (c), besides the expected ``ID`` of
``0x514C4404`` and the errors that the bench's interrupt model draws from
them. Both cases also passed on release 2.4's RTL in Verilator at 32 lanes,
where the printed phases of ``apb_reset_clear`` were wrong until the phase
function took ``$realtime`` through a variable. That function only prints,
so no check of the case changed.

4 Not covered
=============

* The fall of ``rst_apb_n`` is at least 0.5 ns clear of every ``clk_apb``
  edge, so the row of integration notes section 4.2 for a first edge that
  meets the fall was not exercised.
* No planted RTL fault was run against the probe. It was seen to fail on
  release 2.3's RTL and with each part's expected value flipped in a copy of
  the bench.
* The probe runs on the RTL only, not on the final netlist, and is not among
  the sign-off command's bench runs or mutant runs.
* The bound of three ``clk_apb`` periods for a ``CTRL`` value lost behind a
  handshake (interface, section 6.2) comes from reasoning over the handshake
  cycles, and no bench run measures it.
