Compact derivative
==================

The compact derivative is the release 1.0 netlist (RTL frozen since
``067b9e3``, ``QUEUE_ENTRIES`` = 10) in an outline of at most 5.0 mm2, closed
directly at the second stepping's 0.06 ns hold uncertainty and 0.8 ns
transition limit. Its flow variant is ``flow/compact/config.mk``, which reads
the base's settings and changes the outline, the gap between SRAM backs, the
SRAMs' alignment to the global router's gcell grid (from run 5), the
constraints (``flow/compact/sdc``) and two repair targets. Every run below used
the same synthesized netlist and 8 threads. Timing is the slow corner for
setup and the fast corner for hold, functional mode.

The released revisions
----------------------

The SHA-256 of both released final DEFs, as built at release 1.0's commit
``8507b93`` (CI rehearsal on a clean clone):

================================  ==================================================================
DEF                               SHA-256
================================  ==================================================================
base ``6_final.def``              ``d419f0804a2ac2b8f9d007880d51cd3fd6e241e2a829fcf0338665f9fa96f7c9``
second stepping ``6_final.def``   ``860139b3a2af455e721cebf30da387373d4e1eef0f0db5bde1f96892d7dfc77b``
================================  ==================================================================

``make final`` and ``make eco`` at commit ``da6a79b``, after the change to the
shared band script (``bands.tcl`` and ``macros.tcl`` take the gap between SRAM
backs and the routing SRAMs' height as settings, whose defaults are the
base's), rebuilt both files with the same SHA-256. The shared scripts
therefore do not move the released layouts, and their whole sign-off was not
run again.

Runs
----

=======================================  ==========  ========  ========  =========  ===================  =====
Run                                      Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow             DRC
=======================================  ==========  ========  ========  =========  ===================  =====
1. Base band grid, 40 um gap             placement   -2.096    -34.5     -0.303     n/a                  n/a
1. Base band grid, 40 um gap             global rt   +0.097    0         n/a        21 tracks, 20 edges  n/a
2. Routing SRAMs on the channels         global rt   -0.381    -6.7      n/a        21 tracks, 19 edges  n/a
1. Base band grid, 40 um gap             routed      -0.206    -1.18     +0.061     21 tracks, 20 edges  0
1. Sign-off (stopped after timing)       sign-off    -0.112    -0.306    pass       n/a                  n/a
3. 44 um gap, setup aim +0.2 ns          global rt   +0.357    0         n/a        322 tracks, 230 edg  n/a
3. 44 um gap, setup aim +0.2 ns          routed      +0.017    0         +0.049     322 tracks, 230 edg  0
3. Sign-off, whole run (``d453c09``)     sign-off    +0.104    0         +0.050     322 tracks, 230 edg  pass
4. Setup aimed after routing             global rt   +0.132    0         n/a        80 tracks, 78 edges  n/a
4. Setup aimed after routing             routed      +0.077    0         +0.041     80 tracks, 78 edges  0
5. SRAM edges on the gcell grid          global rt   +0.055    0         n/a        5 tracks, 5 edges    n/a
5. SRAM edges on the gcell grid          routed      +0.098    0         +0.062     5 tracks, 5 edges    0
5. Sign-off, slack and electrical only   sign-off    +0.188    0         +0.062     5 tracks, 5 edges    n/a
6. Centre way kept free                  global rt   +0.153    0         n/a        38 tracks, 38 edges  n/a
6. Centre way kept free                  routed      +0.035    0         +0.066     38 tracks, 38 edges  0
7. Centre way, mouth not in channel      global rt   +0.205    0         n/a        34 tracks, 34 edges  n/a
7. Centre way, mouth not in channel      routed      +0.055    0         +0.052     34 tracks, 34 edges  0
5. Sign-off, whole run (``996861a``)     sign-off    +0.188    0         +0.062     5 tracks, 5 edges    pass
=======================================  ==========  ========  ========  =========  ===================  =====

Die 1877.28 x 2659.66 um (4.993 mm2) in every run, with 70.18% starting
utilization (cells after the scan swap and SRAMs over the core). Flow rows are
the flow's own estimate at nominal RC; the sign-off row is the sign-off
command's maximum RC. Standard-cell area after routing: 1.717 mm2 (run 1) and
1.726 mm2 (run 3).

1. The base's band grid with its width, 687 rows instead of 778 and 40 um
   between SRAM backs: every band 648.27 um, every channel 169.57 um. Placed
   density is 61% to 74% by region, against 33% to 62% on the base, and the
   worst placed path (-2.096 ns) is one weak gate in expander 2 driving a long
   wire, which the clock-tree repair took up. Global route ends 20 edges over,
   at the north-east corner of routing SRAM 3 and the mouth of channel 3 (11
   of the 16 edges listed lie between y = 2181 and 2217 um), where bank 3's
   traffic turns round the SRAM corner into the centre column, the only way
   south past the SRAM strip beside the SRAMs. Routed, the flow read -0.206
   ns and the sign-off -0.112 ns (6 endpoints, -0.306 ns in all), on
   ``g_landing[6].u_landing.u_queue.group_addr[26]`` into the entry sums of
   the combining queue, a path of 30 gates with 0.21 ns of launch clock
   after capture. The floorplan check found the gap between bands 1 and 2 at
   37.3 um, under its 40 um floor: the snap of the SRAMs to the rows took
   the 40 um aim down by most of a row. The sign-off run was stopped after its
   timing, IR and routing groups to start run 3; every group that had
   finished passed but slack.
2. Routing SRAMs centred on their channels, so that the two SRAM columns
   block the same heights only where the routing SRAM is taller than the
   channel. The overflow did not drop (19 edges) and moved to other SRAM
   corners, and the reset tree's recovery paths took -0.381 ns. Not kept.
3. A 44 um aim for the gap, one row above the floor, and a setup aim of
   0.2 ns at the global-route repair, since run 1's repair stopped at +0.097
   ns on its own estimate and the routed layout kept 0.2 to 0.3 ns less. The
   flow's routed report reads +0.017 ns, with 0 router violations. The
   repair resized 7,284 cells and added 891 buffers, and the global route now
   ends 230 edges over (322 tracks), most on Metal3 and Metal5 in the
   horizontal direction in channel 3 (tightest area 1209.6 to 1238.4 um by
   2332.8 to 2361.6 um, 117%).
4. Setup aimed after routing instead of at global route: the global-route
   repair back at the base's aim of 0, and the repair after detailed routing
   aiming 0.3 ns past zero (``ROUTED_SETUP_MARGIN``), with run 3's 44 um gap.
   That repair extracts at nominal capacitance; on run 3 it read +0.298 ns
   where the flow's report at the slow corner's 1.12 times that capacitance
   read +0.017 ns, so its aim covers that gap. Global route ended 80 tracks
   over on 78 edges, 50 of the 56 edges listed horizontal in channel 1 (y =
   900 to 1100 um), and the routed layout read +0.077 ns. Kept as the repair
   aim, not as the floorplan.
5. SRAM edges on the global router's gcell grid (7.2 um, 15 Metal2
   pitches; ``BAND_GCELL_GRID``), on top of run 4. In run 1, 16 of the 18
   overflowing edges listed lay at the pin-edge corners of routing SRAM 3 and
   counter SRAM 6, whose pin edges, snapped to the rows, cut their gcells 3.3
   and 3.0 um in; such a gcell keeps part of its tracks but all the wires to
   the pins. Each pin edge (the top of the routing SRAM and the lower counter
   SRAM, the bottom of the upper counter SRAM) now lies 0.7 to 1.3 um past a
   gcell line, on the 0.42 um track grid, and the routing SRAMs' east edge
   1.12 um past one, with a west strip of 118.08 um. Channels are 164.11,
   163.69, 156.55 and 156.55 um, since every SRAM back keeps 20.25 um to its
   band's edge. Global route ends 5 tracks over on 5 edges, one track each:
   three horizontal inside channels 1 and 2 at x = 1274 um, on nets of
   landing units 2 and 4 where the channel's cells stand at 0.93 density, and
   two vertical in the centre column beside routing SRAM 3, one of them in
   the gcell column of a TopMetal1 strap, whose vias leave it 16 tracks. The
   repair after routing resized 1,789 cells and added 735 buffers, and the
   flow read +0.098 ns setup and +0.062 ns hold on the routed layout, with 0
   router violations. Sign-off's slack and electrical groups alone read
   +0.188 ns and +0.062 ns. Kept.
6. Run 5 with a soft keep-out 40 um wide in the centre column beside each
   routing SRAM (the way the two vertical edges of run 5 lay in), as the
   west strip has. The cells it pushed out crowded channel 1 again: 38
   tracks over on 38 edges. Not kept.
7. Run 6 with the channel mouth's keep-out ending at the landing column's
   edge instead of 40 um into the channel: 34 tracks over on 34 edges,
   most in channel 3. Not kept.

Own checks on run 3
-------------------

``make compact-routed compact-checks`` on run 3's layout, at commit
``900bb89``:

- Routed-layout gate: 16 passed, 0 failed (structure and constraints in both
  modes, 0 router markers, setup and hold met in both modes at both corners
  on the flow's estimate).
- Clocks: insertion delay at most 2.208 ns at the slow corner (mean 2.070
  ns, limit 3.0 ns); SRAM clock lead 0.346 to 0.631 ns on the register mean;
  clock slew at most 0.194 ns; 20 passed.
- Hold buffers and delay cells: 0.549% of the cell area (limit 2%).
- Scan shift through all 16 chains: 16 passed. Chains of 772 and 773 flops,
  all 12,366 scan flops on chains.
- Equivalence of the synthesized and final netlists with the RTL: both
  EQUIVALENT.
- Floorplan targets on the final layout: 0 failed; gaps between SRAM backs
  41.1, 44.8 and 41.0 um, channels 165.8 um, centre column 244.6 um, every
  pin on its edge and band.

Own checks on run 5
-------------------

``make compact-routed compact-checks`` on run 5's layout, at commit
``996861a`` (the same files as the trial, whose final DEF the build at that
commit matched byte for byte: SHA-256 ``85e69b5f3afc226f...``):

- Routed-layout gate: 16 passed, 0 failed (structure and constraints in both
  modes, 0 router markers, setup and hold met in both modes at both corners
  on the flow's estimate).
- Clocks: insertion delay at most 2.435 ns at the slow corner (mean 2.273
  ns, limit 3.0 ns); SRAM clock lead 0.460 to 0.565 ns on the register mean;
  clock slew at most 0.212 ns; 20 passed.
- Hold buffers and delay cells: 1,008 cells (256 SRAM delay cells), 0.633%
  of 1,740,394 um2 of cells (limit 2%).
- Scan shift through all 16 chains: 16 passed. Chains of 772 and 773 flops,
  all 12,366 scan flops on chains.
- Equivalence of the synthesized and final netlists with the RTL: both
  EQUIVALENT.
- Floorplan targets on the final layout: 0 failed; west strip 118.1 um,
  channels 164.1, 163.7, 156.6 and 156.5 um, centre column 248.5 um, gaps
  between SRAM backs 44.4, 52.0 and 52.0 um, every pin on its edge and band.

Runs 4 to 7 were made in scratch copies of the tree at ``01cc3a7`` with the
files changed as described; run 5's files are those of ``996861a`` but for a
comment. Runs 6 and 7 used two trial settings of the macro script (a keep-out
beside the routing SRAMs in the centre column, and the depth of the channel
mouth's keep-out) that were not kept and are not in the repository.

What is open
------------

- Global-route overflow is not zero. The best figure is run 5's, the layout
  signed off: 5 tracks over on 5 gcell edges, one track each, against the
  adjusted capacity (the router reports free tracks on all five, and
  detailed routing ends with 0 violations). Seven runs and four floorplan
  changes were judged at global route: the band grid with a 40 or 44 um gap
  (runs 1, 3, 4), routing SRAMs at the channels (run 2), SRAM edges on the
  gcell grid (run 5), and keep-outs in the centre column and at the channel
  mouths (runs 6, 7). The cause of what is left is the density of the
  landing units' cells inside channels 1 and 2 (0.93 where the horizontal
  edges overflow) and the north-south way beside routing SRAM 3, at a
  starting utilization of 70%: each landing unit has 0.166 mm2 of cells, of
  which about a quarter fits in its channel.
- Run 5's whole sign-off run (``signoff run
  signoff/needlefish_na_compact.toml --record``, 6 jobs) gave ``SIGNOFF
  PASS`` (29 passed; not applicable: frozen, rebuilt, levels, faults,
  record) with the inputs of commit ``996861a``, and wrote its 22 figures to
  ``runs/signoff.csv`` in place of run 3's: setup +0.188 ns, hold +0.062 ns,
  1.740 mm2 of cells, 38.40 mW. Its timing summary is
  ``timing_compact.rst``. Closing lines::

      PASS  goals        2 of 2 items passed, 0 s
      N/A   record       22 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS needlefish_na_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- ``make views REVISION=compact`` on run 5's layout wrote its 12 hand-off
  views and read each back (12 read-backs passed). The final DEF has SHA-256
  ``85e69b5f3afc226fd43f6b4c6632e2e2c078d75d3074455ce0fcc6398d555b4b``.
- The release run (``signoff run signoff/needlefish_na_compact.toml
  --release``) on run 5's layout gave ``SIGNOFF PASS`` (30 passed, its
  record check 24 of 24 figures within 2% of ``runs/signoff.csv``) at commit
  ``b1135dc``; see ``release.rst``.
- CI (``.ci/run``) on a clean clone of ``b1135dc`` with an empty home folder
  exited 0 in 1,710 s (28.5 minutes). It rebuilt all three final DEFs with
  the SHA-256 recorded here: the base's ``d419f080...`` and the second
  stepping's ``860139b3...`` release files, and run 5's ``85e69b5f...``.
- ``make signoff`` on a fresh clone at commit ``b1135dc`` built all three
  layouts (the same three final DEFs), passed the project's checks on each
  and gave ``SIGNOFF PASS`` on all three configurations in 6,031 s; see
  ``release.rst``.

Run 3 (superseded)
------------------

- The whole sign-off run of run 3's layout gave ``SIGNOFF PASS`` (29
  passed) with the inputs of commit ``d453c09``, recorded with ``--record``
  in ``runs/signoff.csv``; run 5's whole run replaced that record. A
  first attempt at that run was stopped and thrown away, because a check run
  beside it wrote the base's layout over the derivative's final DEF (a
  ``CHECK_DEF`` given to ``make check-hold-cells`` is also the export rule's
  target); the DEF was rebuilt by the final stage and the run started again.
- ``make views REVISION=compact`` at commit ``a015763`` wrote run 3's 12
  hand-off views and read each back (12 read-backs passed). Its final DEF
  has SHA-256
  ``3e31346ff8b10e647550f0e2f5c2b469bd2cf29f04dce383eda5b96c5d185394``; CI on a
  clean clone of ``d453c09`` built the same file, and the base's release file
  beside it.
- CI (``.ci/run``, which runs ``make ci``) on a clean clone of ``d453c09``
  with an empty home folder exited 0 in 26.7 minutes, with the derivative's
  sub-make beside the base's. It rebuilt all three final DEFs with the
  SHA-256 above.
