Runs
====

One row for each run that decided something. Timing is the slow corner for
setup and the fast corner for hold, in the functional mode unless noted.
Area is standard cells without SRAMs.

=======================  ==========  ========  ========  =========  ========  =====  ===========
Run                      Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
=======================  ==========  ========  ========  =========  ========  =====  ===========
Trial, 32 entries        synthesis   -1.66     -2534     n/a        n/a       n/a    2.905
Trial, 16 entries        placement   0.000     0         -0.28      n/a       n/a    1.990
10 entries, first        placement   -0.300    -3.14     -0.284     n/a       n/a    1.542
10 entries, centre 245   placement   -0.031    -0.051    -0.284     n/a       n/a    1.542
Final, before sign-off   clock tree  +0.088    0         +0.094     n/a       n/a    1.687
Final, before sign-off   global rt   +0.324    0         +0.077     3 tracks  n/a    1.693
Final, before sign-off   routed      +0.328    0         +0.075     3 tracks  0      1.693
Port buffers and names   routed      +0.262    0         +0.059     5 tracks  0      1.691
Sign-off, whole run      signed off  +0.113    0         +0.050     5 tracks  0      1.691
Report at RC corners     routed      +0.034    0         +0.027     5 tracks  0      1.691
Sign-off, renewed        signed off  +0.113    0         +0.050     5 tracks  0      1.691
ECO 2, margin 5%         ECO         +0.113    0         +0.030     n/a       0      1.692
ECO 3, margin 10%        ECO         +0.113    0         +0.030     n/a       0      1.692
=======================  ==========  ========  ========  =========  ========  =====  ===========

The compact derivative's runs (``compact.rst``), on the same netlist in a die
of 1877.28 x 2659.66 um (4.993 mm2) at 70.18% starting utilization, with the
second stepping's 0.06 ns hold uncertainty and 0.8 ns transition limit:

=========================  ==========  ========  ========  =========  ===========  =====  ==========  =========  =====
Run                        Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow     DRC    Area (mm2)  Die (mm2)  Util.
=========================  ==========  ========  ========  =========  ===========  =====  ==========  =========  =====
1. 40 um gap               placement   -2.096    -34.5     -0.303     n/a          n/a    1.542       4.993      70.18%
1. 40 um gap               global rt   +0.097    0         n/a        21 tracks    n/a    1.718       4.993      70.18%
2. SRAMs on the channels   global rt   -0.381    -6.7      n/a        21 tracks    n/a    n/a         4.993      70.18%
1. 40 um gap               routed      -0.206    -1.18     +0.061     21 tracks    0      1.717       4.993      70.18%
1. 40 um gap               sign-off    -0.112    -0.306    pass       21 tracks    n/a    1.717       4.993      70.18%
3. 44 um gap, aim +0.2     global rt   +0.357    0         n/a        322 tracks   n/a    n/a         4.993      70.18%
3. 44 um gap, aim +0.2     routed      +0.017    0         +0.049     322 tracks   0      1.726       4.993      70.18%
3. 44 um gap, aim +0.2     sign-off    +0.104    0         +0.050     322 tracks   pass   1.726       4.993      70.18%
4. Aim after routing       global rt   +0.132    0         n/a        80 tracks    n/a    1.719       4.993      70.18%
4. Aim after routing       routed      +0.077    0         +0.041     80 tracks    0      1.719       4.993      70.18%
5. SRAMs on gcell grid     global rt   +0.055    0         n/a        5 tracks     n/a    1.740       4.993      70.18%
5. SRAMs on gcell grid     routed      +0.098    0         +0.062     5 tracks     0      1.740       4.993      70.18%
5. SRAMs on gcell grid     sign-off    +0.188    0         +0.062     5 tracks     pass   1.740       4.993      70.18%
6. Centre way kept free    global rt   +0.153    0         n/a        38 tracks    n/a    1.729       4.993      70.18%
7. Centre way, mouth 0     global rt   +0.205    0         n/a        34 tracks    n/a    1.718       4.993      70.18%
=========================  ==========  ========  ========  =========  ===========  =====  ==========  =========  =====

The derivative's flow rows are the flow's estimate at nominal RC, and its
sign-off rows the sign-off command at its RC corners. Run 1's sign-off was
stopped after its timing groups, so its DRC and LVS were not run. Run 5 is
the layout signed off (whole run with the inputs of commit ``996861a``);
areas of global-route rows are those of the routed layout of the same run.

Flow rows up to "Port buffers and names" are the flow's own report at
nominal RC, and "Report at RC corners" is the same layout timed at the
sign-off's RC corners. Sign-off rows are the sign-off command's runs at its own
corners (maximum RC for setup, minimum for hold). The overflow column counts
tracks over capacity at global route, 5 tracks on 4 gcell edges for the final
base layout. The rows of 3 tracks were recorded before the count was read
from the router's total and were not measured again. ECO rows are the second
stepping's sign-off on the ECO layout, with hold at 0.06 ns uncertainty; the
ECO reroutes only its own nets, so it has no global-route overflow of its own.
"ECO 2" ran with ``--only frozen,slack,electrical,routing`` and "ECO 3" is the
whole run.

The renewed base run and the ECO's whole run were made at commit ``fb0fc74``.
``signoff.csv`` holds both runs' main figures, one configuration name each
(``needlefish_na`` and ``needlefish_na_eco``), written by ``signoff run ...
--record``.

The third stepping's runs (``third.rst``), a functional ECO on the second
stepping's routed layout with the second stepping's constraints. Its rows are
the flow's own report at each corner alone, and the sign-off command's whole
run on the layout of run 3:

===============================  ==========  ========  ========  =========  =====  ==========  =====================
Run                              Stage       WNS (ns)  TNS (ns)  Hold (ns)  DRC    Area (mm2)  Cells changed, moved
===============================  ==========  ========  ========  =========  =====  ==========  =====================
1. One new flop in each chain    ECO         +0.036    0         +0.008     0      n/a         191, 0
3. Twin leaf buffers             ECO         +0.036    0         +0.007     0      1.694       179, 1
3. Twin leaf buffers             signed off  +0.115    0         +0.030     pass   1.694       179, 1
===============================  ==========  ========  ========  =========  =====  ==========  =====================

The fourth and fifth steppings' runs (``fourth_fifth.rst``): spare cells on
the third stepping's routed layout, and the metal-only fix on them, with the
second stepping's constraints. The ECO rows are the flow's own report at each
corner alone (setup in the functional mode; the shift mode's recovery from
``rst_n`` decided runs 2 to 5, see the record), and the sign-off rows the
command's whole runs:

===============================  ==========  ========  ========  =========  =====  ==========  =====================
Run                              Stage       WNS (ns)  TNS (ns)  Hold (ns)  DRC    Area (mm2)  Cells changed, moved
===============================  ==========  ========  ========  =========  =====  ==========  =====================
Fourth 1, before review          ECO         +0.015    0         +0.014     0      n/a         2,425, 4
Fourth 2, buffers at islands     ECO         +0.027    0         +0.015     0      n/a         2,454, 0
Fourth 6, final                  ECO         +0.036    0         +0.015     0      1.721       2,384, 0
Fourth 6, final                  signed off  +0.102    0         +0.016     pass   1.721       2,231, 0
Fifth, final                     ECO         +0.036    0         +0.015     0      1.721       0, 0
Fifth, final                     signed off  +0.102    0         +0.016     pass   1.721       0, 0
===============================  ==========  ========  ========  =========  =====  ==========  =====================

The low-power revision's runs (``lp.rst``): its own RTL in the base's outline
with the second stepping's constraints and spares designed in. Flow rows are
the flow's own report at each corner alone, sign-off rows the sign-off
command's timing and layout groups:

================================  ==========  ========  ========  =========  ===========  =====  ==========  ========
Run                               Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow     DRC    Area (mm2)  Power
================================  ==========  ========  ========  =========  ===========  =====  ==========  ========
A. Stand-in RTL, tied spare gate  routed      +0.057    0         +0.069     30 tracks    0      1.746       38.84 mW
B. lp RTL, stock tree             routed      +0.003    0         +0.017     28 tracks    0      1.770       35.01 mW
C. Gates moved, slew aim 0.2 ns   routed      +0.103    0         +0.080     39 tracks    0      1.783       33.56 mW
E. Routing SRAMs at channels      routed      +0.116    0         +0.082     4 tracks     0      1.766       33.40 mW
F. Routed slew aim 0.7 ns         sign-off    +0.181    0         +0.078     4 tracks     0      1.766       33.40 mW
F. Whole sign-off run             signed off  +0.181    0         +0.078     4 tracks     pass   1.766       33.40 mW
================================  ==========  ========  ========  =========  ===========  =====  ==========  ========

The reset assertion path runs (``reset_paths.rst``) on the base, judged by
``make check-reset-paths`` at the slow corner (worst setup slack into the
SRAM pins and into the output ports), with the router's count of the cells
that each routed repair changed:

============================================  ==========  =========  ==========  =========================
Run                                           Stage       SRAM (ns)  Ports (ns)  Cells changed
============================================  ==========  =========  ==========  =========================
Before, layouts of commit ``51cea9d``         signed off  -0.561     -0.505      n/a
Clear arcs in the global-route repair         global rt   n/a        n/a         stopped at 8,388 buffers
Routed repair, no extra margin                routed      -0.433     +0.113      91 resized
Routed repair, 0.5 ns on all clear paths      routed      +0.587     +0.567      1,991 buffers, 1,132 resized
Routed repair, 0.25 ns on all                 routed      -0.231     +0.342      223 resized
0.5 ns SRAM, 0.25 ns ports                    routed      -0.068     +0.317      144 resized
0.7 ns SRAM, 0.3 ns ports, exact extraction   signed off  +0.257     +0.409      175 resized, 4 buffers
============================================  ==========  =========  ==========  =========================

Records: ``sizing.rst`` (queue depth), ``placement.rst`` (floorplan and
placement), ``cts_route.rst`` (clock tree, reset tree and routing),
``signoff_first.rst`` (the first sign-off runs and their fixes),
``grt_overflow.rst`` (global-route overflow and three attempts),
``correlation.rst`` (flow timing against sign-off timing),
``eco_exposure.rst`` (the base against the second stepping's limits, and the
ECO plan), ``eco.rst`` (the ECO runs), ``timing_base.rst`` and
``timing_eco.rst`` (timing summaries of both revisions, generated from their
whole runs), ``release.rst`` (the release runs of both configurations), ``compact.rst``
(the compact derivative's floorplan and runs), ``third.rst`` and
``timing_third.rst`` (the third stepping's runs and timing summary),
``fourth_fifth.rst``, ``timing_fourth.rst`` and ``timing_fifth.rst`` (the
fourth and fifth steppings' runs and timing summaries), ``power.rst`` (power
breakdowns), ``lp.rst`` and ``timing_lp.rst`` (the low-power revision's runs and timing
summary), ``reset_paths.rst`` (the reset assertion paths on every
revision).
