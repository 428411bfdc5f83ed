.. ===========================================================================
.. metal-change.rst : metal-only change stage and base digest, first runs
.. ===========================================================================

===================================
Metal-only change stage
===================================

A metal-only change is a script on the routed base. ``make metal_change
CHANGE=NAME`` first rebuilds the base and compares its digest with
``eco/base.digest``, then copies and patches the RTL, synthesises the copy,
runs ``flow/metal_change.tcl`` on the base's ``final.odb`` and writes the GDS
and views of the change folder ``$(BUILD)/$(VARIANT)-NAME``. ``make
signoff-change CHANGE=NAME`` signs the change off against the base with
``signoff/qlc_ldpc-change.toml``, or with ``signoff/qlc_ldpc-NAME.toml`` where
the change has one. Every run below used 8 threads on the base of commit
``2544171``.

1 Scratch change
================

A scratch change, not kept in the repository, moved version bit 1 from its
tie-low to the tie-high of its pair, so that the version byte reads 3. Its
``rtl.patch`` set ``VALUE`` of ``u_version`` to 3, and its ``change.tcl``
swapped the nets of the two tie outputs, lifting ``dont_touch`` on the two
cells for the edit. Without that the database refuses the edit (ODB-0370),
because synthesis keeps the tie cells.

The stage took 30 s and the whole target 1 minute 36 s, of which 20 s were
synthesis of the patched copy (78,301 cells, 20,477 registers). The views
took another 70 s and their check passed. The change report gave the
following.

.. code-block:: text

   instances          920813, none added, removed, moved or resized
   nets touched       2
   nets rerouted      1

   touched nets, pins before and after
     _024069_
       before  u_regs.u_version.g_bit\[1\].u_high/H
       after   u_regs.u_version.g_bit\[1\].u_low/L
     u_regs.u_version.version\[1\]
       before  _125550_/A2 u_regs.u_version.g_bit\[1\].u_low/L
       after   _125550_/A2 u_regs.u_version.g_bit\[1\].u_high/H

The open net ``_024069_`` has one pin and no wire, so only the bit's net was
rerouted. The router found one M2 spacing violation in its first pass and
none after the second, and the antenna check passed. The worst slacks on
extracted wires are given in the following table, in ps with the flow's
constraints.

==================  ==========  ==========
Worst slack         Base        Change
==================  ==========  ==========
Setup, SS           -45.9       -45.9
Setup, FF           +153.1      +153.1
Hold, SS            +26.7       +26.7
Hold, FF            +9.0        +9.0
==================  ==========  ==========

The negative setup slack is the base's own (1,201 ends in its ECO report,
the scan-enable paths that the flow leaves free). The change does not
move it.

The same change ran once more, end to end, on a base rebuilt with the
floorplan of commit ``710cbcf`` (76 islands, 926,058 instances). Its final stage
was run again from the same ECO database first, and the digest came out
equal to the one written before. The stage then took 4 minutes with the
views. There the router also rewired one net that the change did not touch
(``_067211_``, a neighbour of the bit's net), and the worst slacks were again
equal before and after (setup at SS -62.6 ps, hold at FF +9.0 ps).

The change's sign-off ran with ``--only frozen,equiv,goals``. Frozen passed
4 of 4 items (base layers, pins, pin order, outline: 0 changes) and equiv 6
of 6 (20,477 registers' next states, clocks and resets, 167 outputs, 2,412
macro inputs). The figures were 0 cells added, removed, moved and resized,
and 2 nets rerouted. The four cell goals passed. The block's two goals
(``bench_iteration_cycles``, ``die_area_um2``) failed as figures that the
partial run does not measure, so ``signoff-change`` leaves ``goals`` out and
the cell goals are judged only in a whole run. Crossings and slack were not
run.

2 Base digest
=============

``scripts/base_digest.py`` lists every instance of the DEF (name, master,
place, orientation) and a checksum of each base layer of the GDS. A base
layer is any layer that the platform's KLayout layer table does not name M1
to M9 or V1 to V9. Seventeen were found: 1/0, 1/251, 2/0, 3/251, 7/0, 10/0,
11/0, 12/0, 13/0, 16/0, 17/0, 18/0 (V0), 88/0, 97/0, 98/0, 100/0 and 235/0.
A layer's checksum covers each master's own shapes on it and the list of
that master's placements in the top cell. On the base the digest took 39 s.
Its first form held one line an instance, 920,813 lines (55 MB, most of
them fill). The generator now writes the instances sorted by name in groups
of 1,000, each with its first and last name and a checksum of its lines:
926 group lines and 114 kB for the 926,058 instances of the ``710cbcf``
build (``/var/cache/qlc_ldpc/s8``). The GDS of the scratch change gave a
digest equal to the base's.

The check was seen to stop in three cases, listed in the following table.

==========================  ========================================================
Case                        Result
==========================  ========================================================
One-site move of a cell     stop, 16 lines differ: 15 base layers and the instance
                            line of ``_132897_``, moved by 54 DEF units in a copy
                            of the base
Digest missing              stop before the change, as ``eco/base.digest`` does
                            not exist
Floorplan of ``710cbcf``    stop, 926,058 instances against 920,813, and 510,778
                            lines differ
==========================  ========================================================

The planted move printed the following lines, with the first form of the
digest.

.. code-block:: text

   check_base: the rebuilt base .../qlc_ldpc/base.digest differs from ... in 16 lines
   < layer 1/0 a03a93d2ae06...b6756f8 926062 (well drawing)
   < layer 1/251 dc2e3f40721f...f9b33ce 918369 (well pin)
   < instance _132897_ AND2x2_ASAP7_75t_L 2268 103410 FS
   > instance _132897_ AND2x2_ASAP7_75t_L 2322 103410 FS

With the grouped form, the same one-site move of ``_132897_`` in a copy of
the ``710cbcf`` build's DEF changed one group line, which names the range of
the moved cell (the GDS was not redrawn for this one, so no layer line
moved):

.. code-block:: text

   < instances 0886000 1000 201f8cd5...eac0444a4 _131965_ _132970_
   > instances 0886000 1000 8ab020ea...873d829d _131965_ _132970_

With the digest missing the target printed ``check_base: eco/base.digest
does not exist, so the rebuilt base cannot be checked``. The stage's own
instance check was seen to fail once as well. A change script that moved
``u_regs.u_version.g_bit[1].u_high`` by one site stopped the stage before
routing, with ``check instances unchanged failed with 1 faults``.

3 Weaknesses
============

* Two clean rebuilds of the base giving the same digest were not run here.
  The digest of one base was written twice with equal results, and the
  final stage run again from the same ECO database gave the same digest.
* A differing group names a range of 1,000 instances, not the instance:
  the rebuilt build's DEF is at hand to find it.
* A net counts as rerouted when its wire's length or size changed. A
  reroute of equal length and size would be missed in the change report.
  Sign-off's ``nets_rerouted`` is the count that is judged.
* The router's retry on DRT-1231 (a pin without access) is not part of the
  stage, as it was not met.
* The patched copy of the tests is made but no bench runs on it.
