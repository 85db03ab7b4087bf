Low-power revision
==================

The low-power revision is the RTL in ``lp/rtl`` (the twice-patched RTL with a
clock gate for each combine-stage lane and one at the root of each landing
unit) synthesized on its own (``make lp-synth``) and laid out as the flow
variant ``lp`` (``flow/lp/config.mk`` on top of the base's settings) in the
base's outline, with the base's pins and pin order, the compact derivative's
constraints (0.06 ns hold uncertainty, 0.8 ns transition) and spare islands
designed in at placement. Every run below used 8 threads, and every stage
from floorplan to GDS took about two minutes. Timing is the flow's own report
at each corner alone (``make lp``): setup at the slow corner, hold at the
fast corner, functional mode. Power is the sign-off command's power check
(``make lp-power``).

Runs
----

================================  ==========  ========  ========  =========  ===================  =====  ==========  ========
Run                               Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow             DRC    Area (mm2)  Power
================================  ==========  ========  ========  =========  ===================  =====  ==========  ========
A. Stand-in RTL, tied spare gate  placement   -0.193    -1.83     -0.305     n/a                  n/a    n/a         n/a
A. Stand-in RTL, tied spare gate  routed      +0.057    0         +0.069     30 tracks, 25 edges  0      1.746       38.84 mW
B. lp RTL, stock tree             routed      +0.003    0         +0.017     28 tracks, 28 edges  0      1.770       35.01 mW
C. Gates moved, slew aim 0.2 ns   routed      +0.103    0         +0.080     39 tracks, 38 edges  0      1.783       33.56 mW
D. SRAM branches chained          routed      +0.087    0         +0.001     26 tracks, 25 edges  0      1.781       n/a
E. Routing SRAMs at channels      global rt   n/a       n/a       n/a        4 tracks, 3 edges    n/a    n/a         n/a
E. Routing SRAMs at channels      routed      +0.116    0         +0.082     4 tracks, 3 edges    0      1.766       33.40 mW
E. Sign-off, timing group         sign-off    +0.176    0         +0.078     4 tracks, 3 edges    n/a    1.766       n/a
F. Routed slew aim 0.7 ns         routed      +0.119    0         +0.082     4 tracks, 3 edges    0      1.766       33.40 mW
F. Sign-off, timing and layout    sign-off    +0.181    0         +0.078     4 tracks, 3 edges    0      1.766       33.40 mW
F. Whole sign-off run             signed off  +0.181    0         +0.078     4 tracks, 3 edges    pass   1.766       33.40 mW
================================  ==========  ========  ========  =========  ===================  =====  ==========  ========

Area is the standard cells of the final layout without fill. Sign-off rows
are the sign-off command's groups at its own RC corners (``signoff run
signoff/needlefish_na_lp.toml --only timing``, and ``--only layout`` for run
F's power, IR and router violations). Run E's final DEF (SHA-256
``2d980aae4aaecee4...``) has 116,758 placed instances besides fill and SRAMs,
2,394 of them spares, and ``make lp`` rebuilt it byte for byte after the
settings were renamed.

A. The twice-patched RTL stood in for ``lp/rtl`` until it was committed.
   Each island's spare gate had its enable tied low by a tie cell, as first
   planned. The early sign-off run failed ``constrained``: 73 scan inputs
   had no launch in either mode, because the timer takes a tied enable for a
   stopped clock and ignores the test enable::

       fail endpoints/shift: 73 endpoints are unconstrained: g_bank[0].u_expander.op[19]$_DFF_P_/SCD, ...

   The review of the power plan reached the same conclusion (L1), and the
   gate's enable now hangs on the island's first spare flop. The power of
   this layout, 38.84 mW against the fifth stepping's 39.60 mW, is the saving
   of the spare gates alone.
B. ``lp/rtl`` with the flop-held spare gates and the stock tree settings.
   Power came to 35.005 mW, 0.005 mW over the budget. The tree's buffers drew
   8.33 mW, 3.97 mW of it in 261 buffers that see every edge, 110 of which
   drive one load: the landing units' subtrees lie two gates deep, and the
   builder delayed every free-running sink to meet them. The SRAM clock pins
   of landing units 6 and 7 came 0.29 and 0.10 ns after the register mean.
C. Two changes to the tree, judged on the tree stage and then on power.
   Every clock gate was moved to the centre of its flops before the tree is
   built (``gate_places.tcl``), which took the latency from 2.57-2.80 ns to
   2.36-2.62 ns but left 256 buffers on every edge. The builder's slew aim
   of about 0.1 ns was then raised to 0.2 ns at the slow corner
   (``ROUTER_CTS_ARGS_lp``): every-edge buffers fell from 256 to 146 and the
   single-load ones from 107 to 24. Aims of 0.15 and 0.17 ns gave 183 and 153
   every-edge buffers and more buffers in all. Power fell by 1.44 mW.
D. The SRAM branches may reach 800 um for a tap and take a second cell, a
   buffer or a delay cell, from an earlier tap (``SRAM_CLOCK_CHAIN``). All 20
   SRAM clock pins came 0.30 to 0.56 ns ahead at the tree stage. Hold at the
   fast corner came out at +0.001 ns in this run.
E. The routing SRAMs stand centred on their channels, with their pin edge on
   the gcell grid, and the west strip keeps its 121.92 um. Runs B to D ended
   global routing 25 to 38 gcell edges over, most of them vertical: in the
   centre column at band 1, where routing SRAM 1 and counter SRAM 2 blocked
   the same 190 um of height, and in the west strip beside routing SRAM 3,
   which the alignment of the routing SRAMs' east edge had made 3.84 um
   narrower. The channel (235.93 um) is taller than a routing SRAM (191.34
   um), so the two SRAM columns now never block the same height. Judged at
   global route, on the same netlist:

   ======================================================  ==================
   Floorplan                                               Overflow
   ======================================================  ==================
   Base grid, no gcell alignment                           75 tracks, 69 edges
   Gcell alignment, west strip narrowed (runs B to D)      26 tracks, 25 edges
   Gcell alignment, west strip kept                        15 tracks, 14 edges
   Gcell alignment, west strip widened into the centre     56 tracks, 54 edges
   Routing SRAMs at channels, east edge aligned            6 tracks, 6 edges
   Routing SRAMs at channels, west strip kept (run E)      4 tracks, 3 edges
   ======================================================  ==================

   The three edges left are each one or two tracks over, with free tracks on
   all, and detailed routing ends with 0 violations::

       [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

   All three lie at SRAM corners, in the router's last pass: the gcell at
   routing SRAM 0's south-east corner (x = 921.6 um, y = 295.2 um), which the
   SRAM's east edge cuts 5 um in and its back 3.8 um, with a vertical
   capacity of 5; the gcell at counter SRAM 7's north-west corner (x = 1166.4
   um, y = 2714.4 um), which the landing column's west edge cuts 5.2 um in,
   with 7; and the gcell beside it along SRAM 7's pin edge (x = 1346.4 um),
   one horizontal track over. The landing column stays flush with the east
   edge, as the floorplan check asks, so its west edge cannot move onto the
   grid, and a routing SRAM's height (191.34 um) lets only one of its edges
   lie on it.
   The sign-off command's timing group passed but for electrical, on 3 pins
   of one 420 um net driven by a nand2_1::

       fail slew/func/slow_1p08V_125C: 3 pins over; worst g_landing[3].u_landing._11780_/B 0.8213 ns (at most 0.8), ...

F. The repair after detailed routing mends slew only where its own nominal
   extraction breaks the limit, which that net did not, so a margin in its
   arguments changed nothing (the final DEF came out byte for byte the same).
   ``ROUTED_MAX_TRANSITION`` gives it 0.7 ns instead, and the constraints are
   read again after it; it resized one cell. Keeping 20% of the limit at
   every repair (``SLEW_MARGIN`` 20) instead moved placement enough that the
   reset tree's shift-mode recovery from ``rst_n`` missed by 0.188 ns. The
   timing group then passed whole (8 checks) and the layout group too
   (placement, grid, macros, antenna, power, routing, IR: 7 checks)::

       figures: period_ns=8 setup_slack_ns=0.18101 hold_slack_ns=0.077864 timed_endpoints=54785 ...
       PASS  ir           2 of 2 items passed, 463 s
       figures: die_area_um2=5.6387e+06 core_area_um2=5.3953e+06 cell_area_um2=1.7664e+06 wire_length_um=7.0825e+06 power_mw=33.4

Clock tree
----------

The tree is counted by ``make lp-census`` on the final DEF and its power by
``scripts/power_breakdown.py`` on the power check's per-instance table. A
buffer sees every edge when no gate lies between it and the clock pin.

==========================================  ===============  ==============
Figure                                      Run B (before)   Run E (after)
==========================================  ===============  ==============
Tree buffers                                2,628            2,529
Buffers on every edge                       261              161
Of these, driving one load                  110              46
Buffers behind the landing units' gates     252              235
Leaves, with 8 loads, with 1 to 3           1,868, 833, 108  1,916, 817, 177
Tree buffers' power                         8.33 mW          6.99 mW
Every-edge buffers' power                   3.97 mW          2.96 mW
Insertion delay, slow corner (tree stage)   2.57 to 2.80 ns  2.27 to 2.60 ns
Skew at the tree stage                      0.23 ns          0.33 ns
Register clock slew at the tree stage       103 ps           176 ps
==========================================  ===============  ==============

On the routed layout of run E the project's clock check reads an insertion
delay of at most 2.627 ns (mean 2.386 ns) at the slow corner, the SRAM
clock pins 0.295 to 0.765 ns ahead of the register mean and at most 0.279
ns of slew on any pin of the tree. Each landing unit's gate is the root of
its unit's subtree, 4 or 5 buffers below the clock pin. The builder moves
gates itself: the landing units' gates, placed at the centre of their 1,285
flops before the tree, end 18 to 418 um from it. Fixed there, the tree
needed 2,745 buffers and its latest register came 0.27 ns later; left where
placement put them, 2,711 buffers and 0.11 ns later.

Spare cells
-----------

Run E has 70 islands, 56 on the grid and 14 hot, with 2,394 spare cells in
28,196 um2, 1.60% of the final cell area. Each island holds the spec's mix,
one flop (two in a hot island), a spare clock gate held closed by the first
flop, 7 ties and a tiehi. All 84 spare flops hang on the reset tree (1,162
reset pins under 234 buffers) and on the scan chains, which hold 779 or 780
flops. All 490 tie nets lie on Metal2, with Metal1 at the pins
(``make lp-ties``, which fails on any tie wire above Metal2). Closed, the 70
spare gates draw 0.13 mW.

``make views REVISION=lp`` wrote the revision's 13 hand-off views, the spare
map among them, and read each back, and ``views-self`` failed each read-back
on a broken copy. The map counts all 2,394 spares free and gives the reach
from every working cell to the nearest free spare of each kind: at most 338
to 372 um, and 197 to 216 um for 95% of the cells. The farthest cells are
input buffers on the west edge::

    spares: 2394 spares in 70 islands, 2394 free and 0 used, 28195.776 um2, 0 tree buffers
    spares:   sg13g2_sdfrbpq_1           84     352.2     214.7  input_port_buffer_evt_data_155

Shared scripts
--------------

The band script (``BAND_GCELL_WEST``, the gcell alignment at channel height),
the SRAM clock script (``SRAM_CLOCK_REACH``, ``SRAM_CLOCK_CHAIN``) and the
routed repair hook (``ROUTED_MAX_TRANSITION``) keep their old behaviour when
these settings are unset. ``make final`` and ``make final
LAYOUT_VARIANT=compact`` at commit ``e201f23`` rebuilt both final DEFs byte for
byte as released (``d419f080...`` and ``85e69b5f...``).

Not met and not run
-------------------

- Global routing ends 3 gcell edges over by 4 tracks, not zero
  (``lp_global_route_overflow`` in ``signoff/pending``).
- The tree builder reports 0.33 ns of skew at the tree stage and passes it
  against its -max_skew of 0.25 ns; the sign-off command's clocks group
  passes, with the port registers within 0.246 ns of the mean.
- Of the sign-off command, the early run and the timing, layout and logic
  groups were run on run F's layout, and each passed. The function group
  (bench, coverage, mutants, gate-level simulation), the DRC and LVS decks
  and a whole run were not. The bench of ``lp/design.json`` is the
  revision's own copy of the testbench, which ``make lp-sources`` writes.
- The power figure is the sign-off command's. Counted access by access, as
  the review of the power plan asks beside it (L2), the counter SRAMs draw
  34.26 mW, not 15.05 mW.

Whole sign-off run
------------------

``make lp`` in the main build rebuilt run F's final DEF byte for byte
(SHA-256 ``011d93afa8c6cfdc...``), and the sign-off command's whole run of
``signoff/needlefish_na_lp.toml`` with ``--record`` passed, with inputs that
match commit ``72527da``::

    PASS  mutants      2 of 2 items passed, 198 s
    PASS  power        3 of 3 items passed, 464 s
    PASS  lvs          11 of 11 items passed, 1139 s
    SIGNOFF PASS needlefish_na_lp: 30 passed; not applicable: rebuilt, levels, faults, record

A first whole run, on the same layout with the bench list before
``+test=halves``, had passed as well, but its mutant draw left one survivor:
unit 6's odd-half clamp detection stuck off, which no run caught, since every
run saturated both halves of a word together or one half in units other
than 6. ``+test=halves`` (``eco/lp/tb.patch``) clamps one half of a word at a
time in every unit and fails on that survivor and on its even-half twin; it
took the place of random seed 3 in the sign-off bench list, and the second
run's draw left no survivor. The timing summary is ``timing_lp.rst``.

