.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

======
Runs
======

Each run that decided something is listed in the following table, failed
ones too. Timing is at SS with the flow's constraints unless the stage is a
sign-off run, and hold is the worse of SS and FF. A dash marks a figure that
the stage does not give. Cell area excludes the macros (23,916 um2).

==================  =========  =============  ========  ======  =======  ========  =====  ==========  ======================
Run                 RTL        Stage          WNS ps    TNS ps  Hold ps  Overflow  DRC    Cell um2    Record
==================  =========  =============  ========  ======  =======  ========  =====  ==========  ======================
trial 32 lanes      9f97149    placed         +42.0     0       -        -         -      about       ``trial-lanes.rst``
                                                                                          10,900
fanout 32, before   44915c2    placed         +47.5     0       -        -         -      12,875      ``trial-lanes.rst``
fanout 32, after    3206512    placed         +55.4     0       -        -         -      13,226      ``trial-lanes.rst``
fanout 16, before   44915c2    placed         +59.3     0       -        -         -      11,928      ``trial-lanes.rst``
fanout 16, after    3206512    placed         +60.4     0       -        -         -      12,159      ``trial-lanes.rst``
first pass 16       3045e91    routed, GDS    +37.6     0       +8.6     0         -      12,900      ``signoff-first.rst``
first sign-off      3045e91    sign-off       met       0       -23.7    0         not    12,900      ``signoff-first.rst``
                                                                                   done
rebuilt 16          3045e91    routed, GDS    +44.0     0       +9.1     0         -      12,892      ``signoff-first.rst``
partial sign-off    3045e91    sign-off       +60.0     0       +9.0     0         -      12,892      ``signoff-first.rst``
second sign-off     3045e91    sign-off       +60.0     0       +9.0     0         156    12,898      ``signoff-second.rst``
M5 every 5.4 um     3045e91    sign-off,      met       0       met      0         -      12,965      ``grid-m5.rst``
                               partial
third sign-off      3045e91    sign-off,      +31.3     0       +9.1     0         156    12,965      ``signoff-third.rst``
                               clean clone
SRAM clock trunk    3045e91    routed, GDS    +19.5     0       +8.2     0         -      -           ``clock-trunk.rst``
review RTL          2f9188c    placed         +56.8     0       -        -         -      12,499      ``review-cases.rst``
fourth sign-off     2f9188c    sign-off,      +78.9     0       +8.8     0         0      13,201      ``signoff-fourth.rst``
                               clean clone
fixed outline       2f9188c    routed, GDS    -         -       -        -         -      13,201      ``signoff-release.rst``
ECO stage           2f9188c    sign-off,      +78.9     0       +8.8     -         -      13,201      ``eco-stage.rst``
                               partial
four-state trace    2f9188c    simulation     -         -       -        -         -      -           ``x-trace.rst``
idle, three seeds   2f9188c    idle power     -         -       -        -         -      -           ``idle-seeds.rst``
release sign-off    2f9188c    sign-off,      +78.9     0       +8.8     0         0      13,201      ``signoff-release.rst``
                               clean clone,
                               release
placed, 32 lanes    f8ba425    placed         +42.7     0       -        4         -      13,577      ``lanes-32.rst``
first pass 32       f8ba425    sign-off,      +45.2     0       +8.8     0         -      14,377      ``lanes-32.rst``
                               partial
mutants 32          f8ba425    simulation     -         -       -        -         -      -           ``mutants-32.rst``
recorded 32         f8ba425    sign-off,      +32.3     0       +8.7     0         0      14,227      ``signoff-32-record.rst``
                               clean clone,
                               record
release 2.0         f8ba425    sign-off,      +32.3     0       +8.7     0         0      14,227      ``signoff-32-release.rst``
                               clean clone,
                               release
islands, first      259d718    sign-off,      +32.2     0       +9.0     4         -      14,500      ``spare-cells.rst``
                               partial
islands, zone       259d718    sign-off,      +18.8     0       +9.0     3         -      -           ``spare-cells.rst``
to 180 um                      partial
recorded 2.1,       259d718    sign-off,      +18.8     0       +9.0     0         0      14,312      ``signoff-21-record.rst``
76 islands                     clean clone,
                               record
trial FULL_ITER     259d718    metal change,  +18.8     0       +9.0     0         -      14,312      ``trial-full-iter.rst``
                               sign-off,
                               partial
release run 2.1     259d718    sign-off,      +18.8     0       +9.0     0         0      14,312      ``signoff-21-release.rst``
candidate                      clean clone,
                               release
pins of 2.0,        259d718    sign-off,      +14.6     0       +9.3     -         -      -           ``spare-cells.rst``
77 islands                     partial
trial FULL_ITER,    259d718    metal change,  +14.5     0       +5.3     0         -      14,528      ``trial-full-iter.rst``
2.1 base                       sign-off,
                               partial
recorded 2.1        259d718    sign-off,      +14.6     0       +9.3     0         0      14,528      ``signoff-21-record.rst``
                               clean clone,
                               record
release 2.1         259d718    sign-off,      +14.6     0       +9.3     0         0      14,528      ``signoff-21-release.rst``
                               clean clone,
                               release
mutants, first      4a42e74    simulation     -         -       -        -         -      -           ``mutants-22.rst``
beat check
FULL_ITER, reset    259d718    metal change,  +14.5     0       +5.2     -         -      -           ``full-iter-change.rst``
of full_run                    sign-off,
                               partial
recorded            bc060d4    metal change,  +14.5     0       +5.2     0         0      14,528      ``signoff-22-record.rst``
FULL_ITER                      sign-off,
                               record
release 2.2         bc060d4    metal change,  +14.5     0       +5.2     0         0      14,528      ``signoff-22-release.rst``
                               sign-off,
                               clean clone,
                               release
APB reset           6293f92    sign-off,      -         -       -        -         -      14,427      ``power-up.rst``
asserted at once               partial
power-up hold       7d4799f    sign-off,      +11.7     0       +8.5     -         -      14,685      ``power-up.rst``
                               partial
2.3, first whole    7d4799f    sign-off,      -         -       -        -         -      14,685      ``signoff-23-record.rst``
                               stopped
SRAM chains of 11   7d4799f    sign-off,      -28.6     -28.6   -        -         -      -           ``signoff-23-record.rst``
                               stopped
scan_en bound       7d4799f    sign-off,      +57.3     0       +9.4     -         -      14,352      ``signoff-23-record.rst``
                               partial
recorded 2.3        7d4799f    sign-off,      +57.3     0       +9.4     0         0      14,363      ``signoff-23-record.rst``
                               record
release 2.3         7d4799f    sign-off,      +57.3     0       +9.4     0         0      14,363      ``signoff-23-release.rst``
                               clean clone,
                               release
==================  =========  =============  ========  ======  =======  ========  =====  ==========  ======================

The runs of release 2.3 have the RTL of commit ``7d4799f``. The first
whole sign-off on its first layout was stopped at 1,303 s, when the machine
ran out of memory beside release 2.2's release run, and its own checks then
failed ``clock_tree`` (an SRAM clock 75.9 ps ahead at FF). The run with SRAM
clock chains of up to 11 buffers (commit ``9ee98f4``) was stopped after its
slack check failed, and the partial run after it has the flow's bound on
``scan_en`` (commit ``e800540``), on which the recorded run ran too. The
release runs of release 2.2 and 2.3 ran on commits ``7c300fb`` and
``6dfc3fc``.

The runs with spare-cell islands have the RTL of commit ``259d718``, the
first with the floorplan of ``2544171`` (73 islands) and the second with
that of ``710cbcf`` (76 islands); the overflow of the partial runs is that
of the global route preview of the placement. The first recorded sign-off
of release 2.1 (76 islands) ran on commit ``0107880``, and the trial change on its base
(``eae9c52``) with the patched RTL. The release run of the 2.1 candidate
ran on commit ``7fa7047`` and passed, and the candidate was not released
because its pins had moved. The runs from the row "pins of 2.0" on have
the floorplan of ``8c62ba1`` with release 2.0's pins and 77 islands: its
partial run, the trial change on that base (``h-trial3``, patched RTL), and
the recorded sign-off on commit ``9fb3277`` and the release sign-off of
release 2.1 on commit ``3f22731``. The runs at 32 lanes have the RTL of commit ``f8ba425``. The placed run's
overflow is that of the global route preview of the placement, 4 tracks on
4 routing cell edges. The recorded sign-off ran on commit ``07bdf67`` and the
release sign-off of release 2.0 on commit ``5bf3bda``.
The first pass at 32 lanes ran the sign-off command's timing checks only.

The M4 spacing markers of the second and third sign-off are explained in
``drc-macros.rst``. The fixed outline gave a final DEF equal to that of the
computed outline at 8 threads. The release sign-off ran on commit
``1281d89``. The trial at 32 lanes of commit ``9f97149`` reported the placed cell area
only with the macros, so its cell area is the difference from the utilisation
report. The figures of the bench, the mutant runs and the unit benches are in
``bench-first.rst`` and ``mutants-first.rst``.
