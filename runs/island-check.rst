.. ===========================================================================
.. island-check.rst : spare-cell island check on the first 2.1 layout
.. ===========================================================================

========================
Spare-cell island check
========================

Release 2.1 places 73 islands of 19 spare cells at the floorplan. The check
``scripts/check_islands.py`` reads a layout DEF with the cell LEFs of the
flow's settings, the floorplan's island listing and the scan stitch listing.
It counts the islands and their mix, follows every spare input to a tie-low
cell, traces every spare flop's clock to ``clk_core``, finds every spare
output without a load, looks for spares in the chains and measures the
Manhattan distance from each register's centre to the nearest island
outline. ``make check_islands`` runs it on ``final.def`` with the clock traced
through the tree and is an own check of sign-off. ``make
check_islands_placed`` runs it on ``placed.def`` with the clocks on the port
net and is run in CI after placement. The limits are ``ISLAND_REACH`` (30 um)
and ``ISLAND_UNIT_REACH`` (20 um) in ``scripts/checks.mk``.

All figures below come from the /var/cache/qlc_ldpc/s7 build of commit
``2544171``. The placed target was run through ``make`` on a rebuild of the
placement in another folder at 4 threads, whose ``placed.def``, island
listing and stitch listing are byte-identical to those of that build (built
at 8 threads). The final target was run on that build's layout with
``LAYOUT_DIR``:

.. code-block:: text

   make check_islands_placed BUILD_DIR=/var/cache/qlc_ldpc/h-isl/qlc_ldpc THREADS=4
   make check_islands BUILD_DIR=/var/cache/qlc_ldpc/h-isl/qlc_ldpc \
        LAYOUT_DIR=/var/cache/qlc_ldpc/s7/qlc_ldpc THREADS=4

Results
=======

Both layouts fail the check, on the reach of the APB registers alone. The
results of the six items are listed in the following table.

=====================  ==================================  ==================================
Item                   Placed                              Final
=====================  ==================================  ==================================
Islands                ok, 73 of 19 cells (1,387 cells),   ok, the same
                       equal to the listing
Tied inputs            ok, 2,847 inputs on 73 tie nets     ok, the same
Flop clocks            ok, 146 flops on the ``clk_core``   ok, 146 flops on 54 leaf nets, at
                       port net                            most 7 on one
Open outputs           ok, 1,314 outputs                   ok, 1,314 outputs
Scan chains            ok, none of 20,477 chain cells,     ok, the same
                       146 SI tied, 146 QN open
Reach                  fail, 7 APB registers over 20 um    fail, 5 APB registers over 20 um
Run time               6.5 s                               21 s, 1.1 GB
=====================  ==================================  ==================================

The largest distances by unit are listed in the following table, each with
the register and island that give it.

===============  =========  ==========  ==========  =========================================  ====================
Unit             Registers  Placed um   Final um    Register (final)                           Island (final)
===============  =========  ==========  ==========  =========================================  ====================
apb_regs         1,211      22.19       22.36       ``u_regs.metric[26][15]``                  ``spare_r496_c2182``
decode_control   302        16.61       16.61       ``u_control.s0_index[8]``                  ``spare_r301_c4201``
result_egress    294        17.42       17.42       ``u_egress.assembly[119]``                 ``spare_r562_c5812``
bin_ingress      348        15.17       15.17       ``u_ingress.desc[0][6]``                   ``spare_r431_c4201``
all registers    20,477     26.76       26.84       ``g_engine[0].u_engine.state_source_rep``  ``spare_r431_c0164``
                                                    ``[27][3]``
===============  =========  ==========  ==========  =========================================  ====================

No register lies beyond 30 um. The report of the final layout ends with
these lines:

.. code-block:: text

   FAIL reach: register u_regs.metric\[26\]\[15\]$_DFFE_PP_ (apb_regs) is 22.36 um from spare_r496_c2182, over 20 um
   FAIL reach: register u_regs.committed\[26\]\[15\]$_DFFE_PP_ (apb_regs) is 22.14 um from spare_r570_c2023, over 20 um
   FAIL reach: register u_regs.committed\[31\]\[15\]$_DFFE_PP_ (apb_regs) is 21.55 um from spare_r496_c2182, over 20 um
   FAIL reach: register u_regs.metric\[26\]\[16\]$_DFFE_PP_ (apb_regs) is 20.79 um from spare_r570_c2023, over 20 um
   FAIL reach: register u_regs.committed\[27\]\[13\]$_DFFE_PP_ (apb_regs) is 20.38 um from spare_r672_c2354, over 20 um
   FAIL

Cause
=====

The dense zones of the floorplan settings were taken from the placement of
release 2.0. In this build 276 of the 1,211 APB registers are placed outside
them, between x 110 and 134 um and y 140 and 172 um, north of the zone that
ends at y 140 um. The floorplan only holds the regular 30 um reach there, so
the registers at about (134, 148) um and (132, 161) um are 20.4 to 22.4 um
from an island. The zones must be extended over that area, or the islands
placed from the registers themselves, before the check can pass. Neither was
done here, and the check stays failing.

Faults
======

Each fault is a copy of the placed DEF edited by
``tests/faults/spare_islands.py``, and each copy was checked with the same
listings. A fifth fault moved a spare flop's clock to a data net in a copy of
the final DEF. Every run exited with status 1. The commands took this form:

.. code-block:: text

   python3 tests/faults/spare_islands.py FAULT placed.def FAULT.def --islands reports/spare_islands.txt
   python3 scripts/check_islands.py --reach 30 --unit-reach 20 --stage placed --def FAULT.def \
       --islands reports/spare_islands.txt --chains reports/scan_chains.txt

The fault lines of the reports are listed below. The reports also carry the
APB reach failures above, which are left out here.

.. code-block:: text

   missing_cell: spare_r059_c0426_xor2_0 removed
   FAIL islands: island spare_r059_c0426 has 18 cells, missing {'xor2': 1}, extra none
   FAIL islands: island spare_r059_c0426 is not one abutted run (8.424 um for 7.776 um of cells)

   untied_input: spare_r059_c0426_nand2_0/A moved to _000580_
   FAIL ties: spare_r059_c0426_nand2_0/A is on _000580_, driven by u_regs.generation\[3\]$_DFFE_PP_/QN

   loaded_output: spare_r059_c0426_buf_0/Y drives u_demapper.post_hold\[168\]$_DFF_P_/D
   FAIL outputs: spare_r059_c0426_buf_0/Y drives spare_fault_load with 1 loads (u_demapper.post_hold\[168\]$_DFF_P_/D)

   far_register: u_control.s0_index\[8\]$_DFFE_PP_ moved from (229.986, 98.010) to (180.000, 162.000) um, 41.6 um from the nearest island
   FAIL reach: register u_control.s0_index\[8\]$_DFFE_PP_ is 40.81 um from spare_r627_c3969, over 30 um
   FAIL reach: register u_control.s0_index\[8\]$_DFFE_PP_ (decode_control) is 40.81 um from spare_r627_c3969, over 20 um

   unclocked_flop (final DEF): spare_r059_c0426_sdfh_0/CLK moved to _000580_
   FAIL clocks: spare_r059_c0426_sdfh_0/CLK is on _000580_, not driven by a clock buffer or inverter

A missing DEF, a component with an unknown ``+`` keyword and a DEF without
spare cells each gave ``FAIL`` lines and status 1 as well.

After the zone change
=====================

The APB zone was extended to 180 um (commit ``710cbcf``, 76 islands). On
that layout, built by the recorded sign-off of release 2.1 from a clean
clone of ``0107880``, ``make check_islands`` passed as an own check of the
run, as did ``check_islands_placed`` in CI:

.. code-block:: text

   ok   islands: 76 islands of 19 cells (1444 cells), equal to the 76 of the floorplan listing
   ok   ties: 2964 spare inputs on 76 nets driven by a tie-low cell alone
   ok   clocks: 152 flops from clk_core on 63 distinct leaf nets, at most 7 on one
   ok   outputs: 1368 spare outputs open
   ok   scan: no spare among the 20477 cells of the 16 chains, 152 spare flops with SI tied and QN open
   info reach apb_regs         1211 registers, largest  15.52 um
   info reach decode_control    302 registers, largest  16.88 um
   info reach result_egress     294 registers, largest  17.42 um
   info reach bin_ingress       348 registers, largest  12.91 um
   info reach all             20477 registers, largest  28.03 um
   PASS

Limits
======

Registers are cells whose master starts with SDF or DFF. Latches and clock
gates are not counted, and the spares are left out. A register's unit is
read from its instance prefix, so a register that synthesis named outside
``u_regs``, ``u_control``, ``u_egress`` or ``u_ingress`` is held to 30 um
only. The clock trace passes buffers, inverters and ICG cells by master name
and does not check the clock gates' enables. Connections are taken from the
net lists of the DEF, and the wires themselves are not traced. The run on the final DEF takes about 21 s and
1.1 GB, against 6.5 s on the placed DEF.
