Third stepping ECO
==================

The third stepping (``make third``, scripts ``scripts/eco_patch.py`` and
``eco/third/eco.tcl``) adds the SATURATED register and the revision field to
the second stepping's routed database, under the second stepping's
constraints (``eco/sdc``). Each run below started from the same second
stepping database (final DEF SHA-256 ``860139b3...``) on 8 threads, and each
later one changed the script for a cause read in the run before.

Runs
----

===============================  =====  =======  =====  =======  ===========  ===========  ==========
Run                              Added  Resized  Moved  Removed  Tree cells   Setup (ns)   Hold (ns)
                                                                 added        func slow    func fast
===============================  =====  =======  =====  =======  ===========  ===========  ==========
0. Revision field only, repair   114    4,841    2,141  2        0            n/a          n/a
   on placement estimates
0. Revision field only, repair   4      0        0      2        0            n/a          n/a
   on extracted wires
1. One new flop in each chain    186    5        0      26       0            +0.036       +0.008
2. Nearest chain, tree nets by   165    5        0      26       0            n/a          n/a
   their nearest pin
3. Twin leaf buffers (final)     172    7        1      26       7            +0.036       +0.007
3. Sign-off, whole run           172    7        1      26       7            +0.115       +0.030
===============================  =====  =======  =====  =======  ===========  ===========  ==========

The counts of runs 0 to 3 are the ECO log's (``ECO: ... cells added``), and
the slack is the flow's own report at each corner alone (``make
third-report``), which was not run on run 2. The last row is the sign-off command's whole run on the
layout of run 3. The budgets are 3,272 cells added and resized together and
2,181 moved (3% and 2% of the second stepping's 109,075 placed instances).

0. A rehearsal with a patch that changed only ``STATE[19:16]``, to try the
   script's edits, and not the change itself. Repaired on the placement
   estimates of every net, the repair read a design that the routed wires do
   not show and resized 4,841 cells, moving 2,141. The script now routes the
   patch first, extracts, and repairs on the extracted wires: the same patch
   then took 2 gates and 2 buffers, and no start cell moved.
1. The real patch, each new flop stitched into a chain of its own so that
   the chain lengths would still differ by at most one. Only eight chains
   pass the configuration port, so the eight ``saturated`` flops were
   stitched 535 to 1,481 um away, and before repair those scan links were at
   2.36 ns of transition. Clock and reset pins took the nearest leaf with
   room, up to 806 um from the centre of its sinks. The shift mode's setup slack fell
   from +0.438 to +0.252 ns. Two earlier tries of this run stopped on script
   faults (a tree pin filed under the wrong kind, and ODB-0373 on a clock net
   that the second stepping had marked dont_touch).
2. Each new flop now goes ahead of the nearest scan flop, in whichever chain
   that is, and tree nets are ranked by their nearest pin. Scan links fell to
   70 um at most, but the nearest free-running clock leaves with room lay up to
   387 um from the clamp flops, since the leaves beside the landing units
   already drive 8 sinks.
3. Where no leaf with room lies within 40 um (``THIRD_CLOCK_REACH``), the flop
   gets a new leaf buffer, a twin of the nearest leaf's buffer on that leaf's
   parent net, placed beside it. This added 7 buffers: six for seven clamp
   flops (units 6 and 7 share one), and one for all eight ``saturated``
   flops. The clamp flop of unit 2 found a leaf with room 31 um away. The repair resized one gate to a wider cell, which legalization
   moved (``g_landing[1].u_landing._13731_``, a21oi_1 to a21oi_2).

The patch
---------

``scripts/eco_patch.py`` simulates the second stepping's final netlist and the
patched RTL's synthesis on the same 2,048 random values of every register
output, port and SRAM output. On the unchanged RTL it finds no register whose
next state differs (all 12,366). On the patched RTL it finds the 16 new
registers and the next state of ``u_config.rsp_data`` bits 0 to 7 and 16
changed, and nothing else. Of the patch's cells:

=========================================  =====  ======================================
Part                                       Cells  Note
=========================================  =====  ======================================
Clamp test, 11 gates in each landing unit  88     The saturating adders' overflow logic
                                                  is the routed netlist's own
Clamp flops                                8      sg13g2_sdfrbpq, resized to _2 by repair
Sticky register's next state and the       46
nine changed response bits
Sticky register flops                      8      sg13g2_sdfrbpq_1
Old response logic removed                 26     Left without loads by the new bits
=========================================  =====  ======================================

In all, 111 routed nets were reused as inputs of the new gates. The other added cells are 15 repair buffers on the new wires and the 7 clock
leaf buffers. The sign-off command counted 479 nets rerouted.

New paths
---------

Slack of the new flops' paths on the ECO's final extraction (``ECO final``
in the ECO log; slow corner for setup, fast for hold):

====================================  ==============  ==============
Path                                  Setup (ns)      Hold (ns)
====================================  ==============  ==============
Landing loop into ``clamp``           +1.18 to +1.63  +0.38 to +0.57
``clamp`` across the die into         +4.89 to +5.51  +0.28 to +0.31
``saturated``
``saturated`` into ``rsp_data``       +5.96 and more  +0.27 and more
New scan links (SCD)                  +6.24 and more  +0.11 and more
====================================  ==============  ==============

The read-modify-write loop itself, into the ``newest_data`` registers and the
counter SRAMs' data pins (``make loop-report`` at the slow corner on the
project's extraction), has a worst setup slack of +0.737 ns in the second
stepping and +0.769 ns in the third; by unit the change lies between -0.055
and +0.044 ns.

Clock, reset and scan
---------------------

- Clock sinks: 12,382 registers (12,366 and 16 new). The 16 new flops hang on
  7 new leaf buffers (sg13g2_buf_8 three times, sg13g2_buf_4 four times), each
  on the parent net of the nearest existing leaf, which had room under the
  fanout limit, and on one existing leaf (``clknet_leaf_65_clk_band_133847``,
  then 3 sinks). No existing tree cell moved or changed. Clock insertion at
  the slow corner is 2.085 to 2.444 ns (``make third-checks``).
- Clock arrival at the existing sinks: the mean insertion delay at the slow
  corner rose from 2.204 ns (second stepping) to 2.206 ns, since each twin
  buffer loads its parent net and the touched tree nets were routed again.
  ``make arrival REVISION=third``, added with the fourth stepping, compares
  every sink against the second stepping: the mean shift is 2.5 ps at the
  slow corner, and the seven ``g_landing[1]`` flops of
  ``clkbuf_leaf_30_clk_band_033846`` arrive up to 126.8 ps later (42.5 ps at
  the fast corner), since that leaf's parent net, driven by a buf_4, gained
  two twin buffers and its slew rose from 0.044 to 0.131 ns. The sign-off
  run, which times these flops with their shift, passed.
- Resets: the nearest net of the reset tree with fewer than 8 loads, 4 to
  255 um from that net's nearest pin; scan enables 7 to 46 um; clock pins 0
  to 40 um. The reset connections have no bound of their own. The worst
  shift-mode path, a recovery check from ``rst_n``, went from +0.439 ns
  (second stepping, ``g_landing[7].u_landing.read_valid``) to +0.419 ns
  (``g_landing[1].u_landing.drn_rvalid``) at the slow corner, and the
  typical and fast corners lost 0.044 and 0.053 ns on the same kind of path.
- Hold cells: 701, 0.494% of the cell area (``make third-checks``).
- Scan chains after the ECO (scan_in 0 to 15): 774, 774, 773, 773, 774, 773,
  782, 773, 773, 774, 774, 773, 773, 775, 772 and 772. Chain 6 took the eight
  ``saturated`` flops and the clamp flop of unit 3. The scan shift passes
  through every chain, and no chain changed its last flop.

Sign-off
--------

``signoff run signoff/needlefish_na_third.toml --record`` on the layout of
run 3 (inputs of commit ``0ac1f01``, unchanged at ``13d8ee4``): ``SIGNOFF
PASS``, 30 checks passed, in 27 minutes. Excerpts:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 332 s
   PASS  slack        39 of 39 items passed, 339 s
   PASS  frozen       3 of 3 items passed, 472 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS needlefish_na_third: 30 passed; not applicable: rebuilt, levels, faults, record

   equiv/registers      12382 of 12382 registers' next states proved equal to the synthesised netlist
   frozen/pins          0 changes
   frozen/pin_order     0 changes
   frozen/outline       0 changes
   goals/cells_changed  179 (at most 3272)
   goals/cells_moved    1 (at most 2181)
   electrical/slew/func/slow_1p08V_125C  0 pins over; worst u_bank_switch._2120_/B1 0.7504 ns (at most 0.8)

Its figures: setup slack +0.115 ns (func, slow corner), hold slack
+0.030 ns (fast corner), 38.42 mW on the workload, IR drop 0.066%, 179 cells
changed and 1 moved.

The timing summary is ``runs/timing_third.rst``, and the final DEF's SHA-256
is ``dddff8c3b18fc1f9...``. ``make views REVISION=third`` wrote the 12
hand-off views and read each back.

Not checked
-----------

- The sign-off command's equivalence and RTL checks compare the functional
  mode only. The scan shift through the new chain lengths is the project's
  own simulation.
- The new clock leaf buffers were placed by legalization beside their flops;
  their arrival against the twin leaves was read only through the sign-off's
  clock checks and slack, not reported leaf by leaf. A twin that drives one
  flop where its model drives eight arrives earlier; an estimate from the
  cell tables gives up to 0.05 ns at the slow corner and 0.02 ns at the fast
  corner, which the measured slack of the new paths covers.
- The floorplan check holds the third stepping's chains to a spread of 17
  (one plus the 16 new flops), not to the lengths above.
- ``scan_en`` is constant in both modes, so its new connections are judged
  only for transition, capacitance and fanout.
