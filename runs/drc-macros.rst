.. ===========================================================================
.. drc-macros.rst : cause of the M4.S.2 markers at the SRAM pin edges
.. ===========================================================================

==============================================
M4 spacing markers at the SRAM pin edges
==============================================

The second whole sign-off, and the run from a clean checkout of commit
``84511e5`` (``signoff-third.rst``), reported 156 markers of rule M4.S.2
(horizontal spacing between M4 shapes, 40 nm) at the M4 pin edges of the
256x256 macros. The router's checker and the sign-off routing check found no
violation there.

Cause
=====

Every marker lies inside a macro. The GDS merge drew each fakeram from its LEF
view as real metal (pins and supply bars on datatype 251, the obstruction on
datatype 3). In the LEF of ``fakeram7_256x256`` and ``fakeram_256x128`` a
signal pin is ``RECT 0.000 y 0.024 y+0.024`` on M4 and the VDD and VSS bars
start at x = 0.048, so a pin ends 24 nm from a bar on the same track, against
the deck's 40 nm. This gives 131 gaps in each 256x256 macro and 67 in each
256x128. ``fakeram7_64x256`` starts its bars at x = 0.096 and has none. The
router sees the whole macro under the M4 obstruction and never checks two
shapes of one macro against each other. The sign-off cut merges datatype 251
into drawn metal and drops the obstruction, so the deck sees the gaps.
Because the macro cells had metal, sign-off did not take them as black boxes.

The following was seen.

* Every one of the 156 markers matches a pin-to-bar gap predicted from the LEF
  and the macro placement. 34 of them belong to ``u_edge[0]``, not to a
  posterior macro. The run sampled 141 of 704 windows, and few at pin edges.
* The deck run on each macro's LEF view alone, without any routing, gives 262
  markers for a 256x256 and 134 for a 256x128.
* Each posterior macro's unused outputs ``rd_out[255:224]`` and eight of each
  bin macro's outputs have no load and no wire. Drawn as metal, each is a
  24 nm stub against the 44 nm minimum width (M4.W.5), which the sampled
  windows happened to miss.

Fix
===

The merge now gives each SRAM cell only its LEF outline and no metal, as the
stock flow leaves these macros empty. Sign-off then takes the macros as black
boxes and draws their LEF pins itself. A router setting cannot help, because
the gaps lie between two shapes of the macro's own view, and trimming the
bars in the GDS would make it disagree with the LEF that the layout was built
from. The hand-off GDS therefore carries the macro outlines only, and the
SRAM layouts are streamed in by cell name at integration.

Figures
=======

The deck ran on 39 windows cut as sign-off cuts them (nine on each posterior
pin edge, and windows at ``u_edge[0]``, ``u_bins[0]`` and ``u_llr_tail``), on
the GDS of the M5-grid layout before and after the change. The markers counted
are listed in the following table.

=======================  ========  ========  ============================
GDS                      M4.S.2    M4.W.5    Other rules beyond stock
=======================  ========  ========  ============================
LEF view drawn as metal  1,108     256       none
LEF outline only         0         0         none
=======================  ========  ========  ============================

The sign-off LVS check passed on the re-merged GDS (7 of 7, no open or short
among 85,138 nets). The whole-die DRC with the change ran in the next whole
sign-off (``signoff-fourth.rst``). What sign-off no longer checks is the
macros' own abstract, which the obstruction keeps every wire out of.
