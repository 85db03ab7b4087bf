Clock tree, reset tree and routing
==================================

The 10-entry netlist now runs from placement through the clock tree, global
and detailed routing to the final DEF, netlist and GDS with the SRAM views
merged. On 8 threads the whole flow takes about a minute and a half: 16 s for
the tree and its repair, 8 s for global routing, 12 s for detailed routing
with its repair, and 16 s for the GDS merge. Figures below name their run.
Run *stock* is the stock tree on the placement that was current before this
work. Run *final* is the flow as it stands, on the netlist with the extra
``drn_ready`` register (12,366 registers). Timing comes from
``make layout-report``, one corner loaded at a time, with placement or global
route estimates before routing and the flow's extraction rules after it.

Stages and their inputs
-----------------------

Each layout stage writes a stamp (``2_floorplan.sha256`` to
``6_final.sha256``) that hashes the files it reads, its router settings in
``tools.mk`` and the stamp of the stage before it. A stage runs again, after
dropping its own results and every later one, only when that hash changes or
its result is missing. Touching ``flow/config.mk``, ``post_cts.tcl`` and the
netlist reran nothing, a blank line added to the route hook reran only the
route and final stages, and a missing input stops the stage.

Reset tree
----------

Placement had strung the 1,059 reset pins behind 270 buffers in series, so
the shift-mode path from ``rst_n`` through the bypass mux ran through 30
stages and 5.4 ns of buffers. The 11,306 other flops have their reset pin
tied high. After the tree is built, the input delay of ``rst_n`` counts from
the mean register clock arrival, which ``set_max_delay -ignore_clock_latency``
does not take off, so the 8.0 ns bound leaves about 2.5 ns for the mux and the
tree.

``reset_tree.tcl`` runs before detailed placement. It takes the chain out and
has the tree builder build a balanced tree of ``sg13g2_buf_16`` on the mux
output, with wider spacing on its branches, and marks its cells and nets
``dont_touch``. A first tree of ``buf_8`` and ``buf_4`` at the centres of
equal groups missed by 0.95 ns on long unrepeated branches. The first tree
from the builder met at the clock tree stage but lost 0.21 ns at global
route, where the repairs put seven buffers on its weak branches.

==========================  ============  =========================
Reset path                  Stock         Final
==========================  ============  =========================
shift, ``rst_n`` recovery   -0.877 ns     +2.622 ns placed,
                            placed        +0.75 ns routed
func, recovery              not measured  +4.97 ns
func, removal               not measured  +1.90 ns (+0.79 fast)
==========================  ============  =========================

Slack is at the slow corner unless noted.

Clock tree
----------

``clock_trunk.tcl`` takes the 20 SRAM clock pins off the clock and puts a
``buf_16`` root at the clock pin on the south edge of the centre column. The
trunk runs north to the middle of the core, splits at the boundaries between
bands 0 and 1 and bands 2 and 3, and ends in one branch buffer at the middle of
each band, so that every band lies 2,570 um of trunk from the root. The trunk
cells are ``dont_touch``, and the tree builder then builds the four bands from
the clock's root with ``buf_4`` to ``buf_16`` and a skew limit of 0.25 ns.
Built instead as separate trees under each branch and each of the 357 clock
gates, the gated registers came 0.99 ns after the free ones. Without the skew
limit the builder delayed the SRAM read registers by 0.7 ns behind ``buf_1``
cells, which took insertion to 2.99 ns.

``sram_clock.tcl`` then puts one ``buf_8`` in front of each SRAM's clock pins
and hangs it on the net of the tree, within 300 um, whose arrival plus the
branch comes nearest the register mean less ``SRAM_CLOCK_LEAD`` (0.5 ns). It
measures every branch and moves those that miss by over 0.1 ns. With a reach
of 800 um the longest branch wire had 0.166 ns of slew at the typical corner.

==================================  ====================  ====================
Slow corner                         Stock (placement      Final (extracted)
                                    estimate)
==================================  ====================  ====================
Register clock mean                 1.940 ns              2.082 ns
Earliest to latest register         0.269 ns              0.356 ns
Farthest from the mean              not measured          0.213 ns
SRAM clock lead, routing SRAMs      0.85 ns               0.38 to 0.59 ns
SRAM clock lead, counter SRAMs      0.19 to 0.42 ns       0.42 to 0.59 ns
==================================  ====================  ====================

The project's clock check on run *final* reads an insertion delay of at most
2.495 ns at the slow corner against the 3.0 ns limit, the 904 port registers
within 0.179 ns of the mean, an SRAM lead of 0.420 to 0.630 ns, and at most
0.126 ns of slew on any pin of the tree at the typical corner.

Hold and the SRAM inputs
------------------------

Of the SRAMs' address and data pins, 256 are driven straight from a register.
``sram_hold.tcl`` puts one ``sg13g2_dlygate4sd3_1`` on each of these that
misses hold by less than ``HOLD_SLACK_MARGIN`` (0.1 ns) at either corner after
the early branch, which was all 256. Hold repair at both corners with the same
margin follows at the tree and at global route, and the routed repair aims at
0.03 ns on extracted wires. Run *final* has 775 hold cells, 256 of them delay
cells, in 9,023 um2 or 0.53% of the 1,693,474 um2 of cells.

The delay cells are placed beyond the first 30 um in front of the pins, which
is kept for the second stepping, and 241 of the 256 stand outside it. In that
strip the cells take 27% to 35% of the area in front of the routing SRAMs and
48% to 64% in front of the counter SRAMs, fill cells aside. Nothing reserves
it, so a later change to placement must be measured again.

Global and detailed routing
---------------------------

With the placer's reservations (65% of Metal2, 50% of Metal3, 15% above)
global routing overflowed by 1,356 tracks, 1,035 of them in the west strip
beside band 2's routing SRAM. Beside each SRAM row the 112 um of the strip are
the only vertical way west of the centre column for the bank traffic. These
changes followed:

- ``route_layers.tcl`` holds back 30%, 30%, 10% and 10% for global routing
  only. The placer keeps the old figures, since with the new ones it packed the
  strip tighter and overflowed by 213 tracks.
- ``macros.tcl`` adds soft placement blockages in the west strip beside each
  SRAM row and at the mouth of each landing channel.

Global routing then ends with 2 to 5 gcell edges one track over their adjusted
capacity, at SRAM corners, and ``GRT-9010`` reports free tracks on all of them.
Holding the bank switch between the SRAM rows instead made it worse (2,490
tracks against 1,356), and holding each band's landing units to its band
failed detailed placement (``DPL-0036``, 15,147 sites short). Detailed routing
took 10 s and ends with 0 violations, and antenna repair leaves 0 violations.
Only ``sg13g2_fill_1`` and ``sg13g2_fill_2`` are placed.

Results
-------

Setup is the slow corner and hold the fast corner, in the functional mode
unless noted.

==================  =========  =========  =========  ===========  =====  ==========
Run *final* stage   WNS (ns)   TNS (ns)   Hold (ns)  Overflow     DRC    Area (mm2)
==================  =========  =========  =========  ===========  =====  ==========
Placement           -0.033     -0.038     -0.282     n/a          n/a    n/a
Clock tree          +0.088     0          +0.094     n/a          n/a    1.687
Global route        +0.324     0          +0.077     3 tracks     n/a    1.693
Routed              +0.328     0          +0.075     3 tracks     0      1.693
Routed, shift       +0.748     0          +0.075     3 tracks     0      1.693
==================  =========  =========  =========  ===========  =====  ==========

Routed wire is 6,874,346 um with 849,040 vias. At the slow corner hold is
+0.223 ns in both modes, and at the fast corner setup is +2.577 ns (func) and
+2.998 ns (shift). The equivalence check proves the final netlist equal to the
RTL.

Not met and not run
-------------------

- Global routing keeps 3 tracks of overflow against the adjusted capacity.
- Timing uses the nominal extraction rules at both corners, not sign-off's
  corner rules, and the margins of 0.03 ns at the routed repair are all that
  covers the difference. The project's clock check reads 0.2 ns more
  insertion than this report.
- The sign-off command, KLayout DRC and LVS, and the scan shift simulation
  were not run on the routed layout.
