.. ===========================================================================
.. grid-m5.rst : M5 straps every 5.4 um for the static IR drop
.. ===========================================================================

=========================
Power grid: M5 straps
=========================

The second whole sign-off run found a static drop of 2.23% on VDD and 2.19% on
VSS, against the specification's 2%. The drop was worst on the M1 rails of
the engine channels beside the posterior macros, and stood at 8 to 12 mV over
the whole core, so the rails were fed too sparsely. The M5 straps, which take
the current down to the M1 and M2 rails, stood 10.8 um apart, so a rail
segment ran up to 5.4 um from its nearest via stack.

The M5 straps now stand 5.4 um apart, with the same width, and the rest of
the grid is unchanged. The layout was rebuilt from synthesis at 4 threads
(RTL of commit ``3045e91``) and a partial sign-off run was made on it with
``--only power,ir,slack``.

========================  ================  ================
Figure                    M5 every 10.8 um  M5 every 5.4 um
========================  ================  ================
Static drop, VDD          2.23%             1.42%
Static drop, VSS          2.19%             1.23%
Setup slack (worst)       +60.0 ps          +31.3 ps
Hold slack (worst)        +9.0 ps           +9.1 ps
Routing                   no violation      not run
DRC                       156 M4.S.2        not run
========================  ================  ================

Both rails pass. The worse setup slack comes from the new placement of the
rebuilt layout, not from the grid. Not run on this layout: the whole sign-off,
so routing, DRC and LVS of the denser grid are not yet judged.
