.. ===========================================================================
.. bench-first.rst : first top-level bench run against the RTL
.. ===========================================================================

=======================
First top-level bench
=======================

The testbench, written from the specification by an author who did not write
the RTL, was first run against the RTL of commit ``9f97149``. Three of the ten
runs passed (core_reset, limit1, staggered). Every data and status beat that
was compared matched the model, except in the cases below.

The ingress accepted the first beat of a stripe while both buffers held
stripes, and then held ``bin_tready`` low until a buffer was released.

.. code-block:: text

   random: core cycle 5505, stripe 3 accepted after 1 beat while buffer 1 holds stripe 1

The same fault bound two stripes of the run ``commit`` to a table committed
after their first beat (generations 3 and 4 reported, 2 and 3 expected). Ready
was decided from the registered beat, a cycle after the beat that closes a
stripe. It is now decided a cycle ahead from the beats accepted at the port
(commit ``d0679d6``).

The interface document said that an APB reset returns ``IRQ_STATUS`` to 0,
while the pending bit is the core's and an APB reset does not touch it. The
document was corrected and the bench compares ``IRQ_STATUS.DONE`` with the
pending state it tracks.

===========  ===============  ==============
Runs         before           after
===========  ===============  ==============
Passing      3 of 10          10 of 10
===========  ===============  ==============

After the change all ten runs pass in the sign-off bench check, with 2,934
cycles an iteration at 32 lanes.
