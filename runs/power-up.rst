.. ===========================================================================
.. power-up.rst : power-up fault and the core's hold of APB requests
.. ===========================================================================

===============================================
Power-up fault and the hold of the APB requests
===============================================

Cause
=====

At power-up both resets fall together and can be released in either order.
The APB registers take the APB reset only at the fourth or fifth ``clk_apb``
edge after ``rst_apb_n`` falls (two synchroniser stages, the ``released``
register, then the registers' own edge), and hold their power-up values
until then. With the shortest core reset the core's internal reset ends
about seven core cycles after ``rst_core_n`` rises, before that edge. A
power-up 1 in ``table_req`` then made ``metric_shadow`` load every empty bank
from the committed copy and ``table_generation``, which have no reset, and
clear ``need_table``. The APB reset later cleared ``table_req`` and
``TABLE_LOADED``, but ``table_start`` needs ``table_loaded``, so nothing ever
corrected the banks: ``bin_tready`` stayed high with ``GENERATION`` 0 and
``TABLE_LOADED`` 0, and stripes were decoded with a table that was never
committed. ``cfg_req`` could bring in a configuration word with an
``ITER_LIMIT`` outside 1 to 16 the same way.

Bench cases
===========

Two cases open their runs, so that the block starts from the simulator's
start values, and watch ``bin_tready`` from the core reset to a commit
about 2,350 core cycles later (``tb/qlc_power_up_tests.svh``):
``power_up_core`` (case A, ``rst_core_n`` released two core periods after
the fall and ``rst_apb_n`` two APB periods after it) and ``power_up_skew``
(case B, both held 30 ns, the core released 20 core cycles before the APB
side). Their two-state runs on release 2.2's RTL (commit ``6293f92``) and on
the repaired RTL (commit ``7d4799f``) gave the following results.

=============================  ================  =======================  ================
Run                            Start             Before the repair        After the repair
=============================  ================  =======================  ================
``power_up_core,limit1``       all ones          FAIL                     PASS
``power_up_core,limit1``       seeds 1 to 16     10 of 16 fail            16 pass
``power_up_skew,apb_reset``    all ones          FAIL                     PASS
``power_up_skew,apb_reset``    seeds 1 to 16     2 of 16 fail (7, 10)     16 pass
case B, four orders and gaps   32 seeds each     3, 3, 3 and 0 of 32      128 pass
``make power_up``, RTL         ones, seeds 1-8   9 of 18 fail             18 pass
=============================  ================  =======================  ================

A failing start of case B printed these lines (seed 10):

.. code-block:: text

   core cycle 58: stripe 0 accepted with no table committed
   core cycle 2388: power_up_skew: bin_tready high in 2343 cycles before any commit, first at core cycle 45
   core cycle 2388: power_up_skew: 384 bin beats accepted before any commit
   core cycle 49693: stripe 0 decoded with generation 28, expected 1

From a start of zeros, as in the four-state runs and in sign-off's bench
check, both cases passed on the old RTL, because only a power-up 1 in a
request shows the fault. Sign-off's gate-level check starts every run from
all ones and from three random starts, and ``make power_up`` (an own check,
and on the RTL a CI target) runs both cases from all ones and eight seeds.

First form of the repair, withdrawn
===================================

The first form asserted the APB reset asynchronously: the synchroniser's two
flops were cleared by ``rst_apb_n`` (``DFFASRHQNx1``, the kit's only flop
with a clear), and both requests to the core were gated with the internal
reset. Its layout routed, and a partial sign-off run on it failed the
crossing check, which follows the raw reset through the clear arcs to every
APB register (its slack check was stopped unfinished when the form was
dropped):

.. code-block:: text

   FAIL  crossings    3 of 6 items passed, 131 s
   fail reset/rst_core_n: rst_apb_n to u_regs.cfg_pending: stage 1 of 2 (u_regs.cfg_pending)
        must feed one flip-flop of its own clock and nothing else, ...
   fail synchroniser/u_regs.cfg_req: logic ahead of u_regs.u_cfg_req_sync.meta joins
        u_apb_reset.released, u_regs.cfg_req and can glitch

A review of that form also found that ``apb_pready`` fell without a clock
edge on an output timed against ``clk_apb``, that the path from
``rst_apb_n`` through the cleared flops into the core's synchronisers was
not timed, and that the two cleared flops have no scan twin
(``doc/design_review.rst``, section 6). The form was withdrawn and never
committed.

Repair
======

``apb_regs`` takes ``rst_apb_n`` through a two-stage synchroniser on
``clk_core`` and masks both synchronised requests while the port is low and
for 63 core cycles (52.5 ns) after it rises (commit ``7d4799f``,
specification section 8.2). The APB registers are reset at most three
``clk_apb`` periods after the port rises, so the hold covers a ``clk_apb``
period of up to 16 ns, and it ends before the APB reset does. The design
stays synchronous, and the APB reset and ``apb_pready`` keep their timing.
The configuration word's and table generation's enables are unchanged.

On the layout of that commit a partial sign-off run passed ``structure``,
``crossings`` (6 of 6) and ``slack`` (36 of 36), with +11.7 ps setup at SS
and +8.5 ps hold.

The recorded run of release 2.3 (``signoff-23-record.rst``, commit
``e800540``, with two layout fixes that followed) ended SIGNOFF PASS with 28
checks and all 13 own checks, ``power_up`` among them, which passed from all
ones and eight random starts on the RTL and on the final netlist.

Not checked
===========

* The hold's window of 63 cycles is not timed by a bench case. A mutant of
  its counter would be caught only where it shortens the hold below the
  APB reset's reach, in a two-state power-up start.
* Each case runs at one clock phase and one reset timing, and case B fails
  in only about one random start in eleven on the old RTL. The all-ones
  start shows both.
* A ``DONE`` clear lost to the hold (interface, section 6.2) has no bench
  case.
