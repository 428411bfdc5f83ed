.. ===========================================================================
.. spare-cells.rst : spare-cell islands and the version field, first passes
.. ===========================================================================

=====================================================
Spare cells and the version field, first full passes
=====================================================

Release 2.0 had no spare cells. Release 2.1 adds islands of spare cells to
the base layers and a version byte that a metal change can set
(specification section 12). The function, ports, outline, pins, clocks,
modes, chains and latencies are those of release 2.0.

RTL
===

The version byte of ``ID`` now comes from ``rtl/version_id.sv`` (commit
``259d718``), eight pairs of tie-high and tie-low cells, so that a metal
change can move a bit. This is an RTL change after the freeze, made because
a change in the metal alone could not otherwise be told apart from the base
by firmware. ``ID`` still reads ``0x514C4401``. Synthesis keeps both cells of
each pair (the one that drives nothing too); without that it removed the
eight unused ones. The unit benches passed, and the sign-off command's lock,
design, bench and coverage checks passed on the changed RTL (the mutant
check was stopped by a time-out of the session command before its end; CI
and the recorded sign-off run it).

First layout, 73 islands
========================

The first floorplan with islands (commit ``2544171``) put 73 islands of 19
cells on the grid of specification section 12.2 with the dense zones taken
from release 2.0's placement. Build ``/var/cache/qlc_ldpc/s7``, 8 threads:

* Placed: WNS +43.2 ps, utilisation 55.1%, endpoint check passed. The
  global route preview of the placement found 4 routing cell edges over
  capacity, at the middle of the band (the demapper), as in release 2.0.
* Sign-off, partial (``structure``, ``placement``, ``equiv``, ``crossings``,
  ``parasitics``, ``corners``, ``slack``, ``clocks``, ``electrical``): all
  passed with no entry for the spares. Setup +32.2 ps at SS, hold +9.0 ps at
  FF and +26.0 ps at SS, shift setup +897 ps at SS.
* The island check failed: 5 APB registers (7 after placement) lay over
  20 um from an island, up to 22.4 um, because 276 APB registers were placed
  at 140 to 172 um high in the west channel, above the zone
  (``island-check.rst``).

Second layout, 76 islands
=========================

The APB zone now reaches 180 um (commit ``710cbcf``): 76 islands, 60 on the
grid and 16 added, 1,444 cells, 43 islands in the dense zones. Build
``/var/cache/qlc_ldpc/s8``, 8 threads:

* Placed: WNS +43.3 ps, utilisation 55.0%, endpoint check passed. The global
  route preview found 3 routing cell edges over capacity (3 tracks) at the
  middle of the band, and a usage of 16.9%. The picture of it with the
  islands is ``qlc_ldpc_placed_21.png``: the islands stand as short dashes in
  the rows, the fill-in islands along the macro edges and in the ingress and
  east columns, and none lies in the overflowing cells.
* Island check passed: largest distances 15.5 um (``apb_regs``), 16.9 um
  (``decode_control``), 17.4 um (``result_egress``), 12.9 um
  (``bin_ingress``) and 28.0 um (all 20,477 registers); 152 spare flops on 63
  leaf nets of the core clock tree, at most 7 on one.
* Sign-off timing, partial: setup +18.8 ps at SS, hold +9.0 ps at FF and
  +27.4 ps at SS, setup +192.3 ps at FF, shift setup +1,445 ps at FF; the
  SS shift and clock checks were not waited for, since the recorded run
  below gives them for the same layout.

The recorded sign-off's clean clone of commit ``0107880`` built a final DEF
byte-identical to this build's. The worst path and what the islands cost on
it are in ``worst-path.rst``. The first full pass with the islands routed and
met timing without a further RTL change, and the RTL was frozen again at
commit ``259d718``.

Third layout, release 2.0's pins, 77 islands
============================================

The release run of the second layout showed that the pin placer had moved
296 of the 326 signal pins along their edges against release 2.0
(``signoff-21-release.rst``). The floorplan now places every signal pin from
release 2.0's pin table (commit ``4474211``). With those pins the island
check failed on four registers of the ingress, its bin write address 24.5 to
25.0 um from an island, placed up to 27 um from the west edge, so the
ingress zone now reaches 32 um (commit ``8c62ba1``): 77 islands, 60 on the
grid and 17 added, 1,463 cells, 44 in the dense zones. Build
``/var/cache/qlc_ldpc/s10``, 8 threads:

* Placed: WNS +56.9 ps, utilisation 55.1%. ``make congestion`` on the
  release run's build of the same layout (``/var/cache/qlc_ldpc/rel22``)
  found 9 routing cell edges over capacity by one track each and a usage of
  17.0%, after the router's passes from 292 tracks on 274 edges. The
  picture is ``qlc_ldpc_placed_21_release.png``: the 5 cells over capacity
  and 4 full ones stand in one column in the band between the macro rows,
  south of the west edge of ``u_post[1]``; whether an island lies in them
  was not checked. The detailed route of that build ended with no
  violation.
* ``make check_floorplan`` passed, with every signal pin in the place and
  shape of the table, 154 spare flops off the chains and 20,477 scan flops
  on them. ``make scan_sim`` passed.
* Island check passed: largest distances 16.6 um (``apb_regs``), 17.0 um
  (``decode_control``), 17.4 um (``result_egress``), 17.8 um
  (``bin_ingress``) and 25.3 um (all registers); 154 spare flops on 65 leaf
  nets.
* Sign-off, partial (``structure``, ``equiv``, ``crossings``,
  ``parasitics``, ``corners``, ``slack``, ``electrical``): all passed.
  Setup +14.6 ps at SS (lane 24 of engine 0, ``rnew_parity`` to
  ``p_new[4]``), hold +9.3 ps at FF and +26.8 ps at SS, setup +205.5 ps at
  FF, shift setup +901 ps at SS.

The recorded sign-off of this layout (clean clone of ``9fb3277``,
``signoff-21-record.rst``) passed with 28 checks and all 12 own checks, and
its final DEF is byte-identical to this build's. The release run of
``3f22731`` passed with the release bars (``signoff-21-release.rst``).

What sign-off saw in the spares
===============================

The ``structure``, ``equiv`` and ``crossings`` checks passed on both layouts
with no entry for the spare cells or the version cells, so the
configuration lists nothing for them. Why the equivalence check needs no
entry for 146 to 152 registers that the RTL lacks was not traced: their
outputs reach nothing, and the check compares outputs and next states.
The two
read-data bits of ``ID`` that read 0 in every register (``apb_prdata[6]`` and
``[7]``) stay on the list of constant outputs, now driven by the version's
tie-low cells through the read multiplexer. The scan chains hold no spare,
which ``make check_islands`` checks, and the scan shift simulation runs the
chains as stitched.

Base digest
===========

The committed ``eco/base.digest`` is now that of the third layout, written
from the ``/var/cache/qlc_ldpc/s10`` build (working tree of ``8c62ba1``). A
clean rebuild of commit ``167babd`` in an empty folder for the trial change
(``/var/cache/qlc_ldpc/h-trial3``) gave it again: ``make check_base`` ended
``equals eco/base.digest``, and so did the recorded run's clean clone of
``9fb3277`` (``/var/cache/qlc_ldpc/rec22``) and the release run's clean
clone of ``3f22731`` (``/var/cache/qlc_ldpc/rel22``), whose final DEFs are
byte-identical to both. For the second layout:

``scripts/base_digest.py`` gave the same digest, byte for byte, for three
rebuilds of the same base: the ``/var/cache/qlc_ldpc/s8`` build (working
tree of ``710cbcf``), the recorded run's clean clone (``0107880``), whose
digest was committed then, and the base that ``make check_base`` built from
an empty folder for the trial change (``trial-full-iter.rst``), which ended
``equals eco/base.digest``. The release run's clean clone of ``7fa7047``
gave the same digest too.
