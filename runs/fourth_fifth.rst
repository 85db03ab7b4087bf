Fourth and fifth steppings
==========================

The fourth stepping (``make fourth``, ``eco/fourth/eco.tcl``) places spare
cells on the third stepping's routed database (final DEF SHA-256
``dddff8c3...``). The fifth stepping (``make fifth``, ``eco/fifth/eco.tcl``
with ``eco/fifth/fix.tcl`` and ``scripts/held_route.tcl``) maps the
register-set revision 2 fix onto those spares in metal only. Every run below
ran on 8 threads from the same start, and each later one changed a script for
a cause read in the run before. The second stepping's constraints
(``eco/sdc``) apply throughout.

Fourth stepping runs
--------------------

=========================================  =====  =====  =======  =====  =======  ===========  =========
Run                                        Isl.   Added  Resized  Moved  Tree     Shift setup  Hold fast
                                                                         buffers  slow (ns)    (ns)
=========================================  =====  =====  =======  =====  =======  ===========  =========
1. First placement (before review)         69     2,414  11       4      114      n/a          +0.014
2. Hot islands, buffers at islands         70     2,454  0        0      115      -0.131       +0.015
3. Buffers beside twins, shared resets     70     2,399  0        0      26       -1.069       +0.018
4. Reset taps on inner nets                70     2,436  0        0      106      -0.013       +0.015
5. Reset leaves within 60 um or tied off   70     2,384  0        0      54       +0.410       +0.015
6. Hot islands' resets within 150 um       70     2,384  0        0      54       +0.410       +0.015
=========================================  =====  =====  =======  =====  =======  ===========  =========

Setup and hold are the flow's own report of each mode at each corner alone
(``make fourth-report``); the func-mode setup at the slow corner was +0.015 to
+0.037 ns in every run. The budgets are 3,276 cells added and resized together
and 2,184 moved (3% and 2% of the third stepping's 109,221 placed instances).

1. Islands on the 240 um grid and 13 hot points. Each spare flop without a
   clock leaf with room within 40 um got a twin leaf buffer placed at its
   island, on the twin's parent net, and the same for resets. Hold fell to
   -0.060 ns before the repair, since the parent nets ran out to the
   islands, and the repair resized 11 start cells, 4 of which moved. A
   scratch attempt before this one found no scan-enable net, since that tree
   is built of inverter pairs; the script walks it by parity.
2. After the review (see the design review): three configuration-port
   islands and one beside the ``rsp_valid`` pin, every start cell and spare
   dont_touch in the repair, so that it only adds buffers. The recovery check
   of a spare flop from ``rst_n`` in shift mode (an 8.0 ns bound) missed by
   0.131 ns: its reset buffer stood at the island, and the parent net that
   ran there slowed the whole leaf level below it.
3. Tree buffers now stand beside the buffer that they copy, and their own
   net carries the wire to the island. The reset tree's leaves near the
   landing units and their parents are full, so spare flops shared clock and
   reset buffers up to 1,000 um away (26 buffers in all); the repair then
   strung six buffers on such a reset net and sized its driver down, and the
   recovery check missed by 1.069 ns. The repair had also moved one start
   cell (an SRAM's tie cell); start cells are put back before each
   legalization from this run on.
4. Each island got its own reset buffer, on inner nets where leaves had no
   room, with the buffers kept from the repair. An existing flop's recovery
   check (``g_landing[3].u_landing.clamp``) then missed by 0.013 ns, as the
   inner nets of its branch had gained loads.
5. A spare flop now takes a reset leaf with room within 60 um, or has its
   reset tied off to its island's ``tiehi``; 64 of the 84 spare flops have
   none. Shift-mode setup at
   the slow corner is +0.410 ns, against +0.419 ns in the third stepping at
   sign-off.
6. The fix needs two reset flops beside the configuration port, and the
   nearest spare flop on the reset tree lay 881 um away; the hot islands'
   flops now take a reset leaf within 150 um. One more flop gained a reset
   (63 tied off).

The final run (``ECO:`` lines of the flow log):

.. code-block:: text

   ECO: start has 109233 cells and 436343 fill cells
   ECO: 70 islands, 56 on the grid and 14 hot
   ECO: 560 tie cells
   ECO: 54 tree buffers added
   ECO spares: setup WNS 0.036 ns TNS 0.000 ns, hold WNS -0.016 ns TNS -0.026 ns
   ECO: 11 nets changed by the repair
   ECO: 2384 cells added (2324 spares, 26037 um2), 0 resized, 0 moved, 0 removed, of 109233
   ECO: 381 of 490 tie nets on Metal3 and below
   ECO final: setup WNS 0.036 ns TNS 0.000 ns, hold WNS 0.015 ns TNS 0.000 ns

Spares
~~~~~~

- 70 islands (56 on the grid, 14 hot), 2,324 spare cells and 26,037 um2,
  1.54% of the third stepping's 1,694,013 um2 of standard cells: 1,764
  gates, flops, buffers, delay cells and diodes, 490 ``tielo`` and 70
  ``tiehi``.
- 84 spare flops: 56 in grid islands and 28 in hot islands. 21 have their
  reset on the reset tree (up to 68 um from the leaf's nearest pin), 63 have
  it tied off. Scan enables up to 50.9 um away. Clocks: flops on an existing
  leaf up to 39.2 um from its nearest pin, the others on 51 twin leaf
  buffers and 3 buffers on inner free-running nets, up to 465 um from their
  buffer.
- Added cells: 2,324 spares, 54 clock tree buffers and 6 repair buffers.
- Reach to the nearest free spare of each kind (spare-cell map of the final
  layout): 449.8 to 490.1 um at most and 184.4 to 210.7 um at the 95th
  percentile, the farthest cell being an output buffer in the lower-left
  corner, beside a routing SRAM whose grid points were left out.
- 381 of the 490 tie nets have no wire above Metal3; the fix counts a spare
  as free only if all its tie nets are among them.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

- ``make arrival REVISION=fourth`` (every sink at both corners, against the
  third stepping): 12,759 common sinks, 84 added, none removed. The mean
  shift is 2.6 ps at the slow corner and 1.1 ps at the fast one; 629 sinks
  moved more than 10 ps at the slow corner, the largest +72.8 ps
  (``g_landing[7].u_landing.clamp``, a flop on one of the third stepping's
  twin leaves, whose parent nets gained buffers). ``make arrival
  REVISION=third`` gives the third stepping's own shift against the second
  stepping: +126.8 ps at most, on seven ``g_landing[1]`` flops whose leaf's
  parent net gained two twin buffers, a figure that its run record did not
  have.
- Clock insertion at the slow corner (``make fourth-checks``) 1.801 to
  2.471 ns, mean 2.231 ns; the earliest sinks are spare flops on buffers
  that hang on inner tree nets. Hold cells 773, 0.553% of the cell area, the
  70 spare delay cells among them.
- Chains after the ECO (scan_in 0 to 15): 777, 784, 777, 775, 778, 780, 788,
  784, 775, 784, 776, 778, 774, 787, 772 and 777 flops. The scan shift
  passes through every chain.
- The worst hold path of the sign-off run is a spare flop's scan link
  (``spare_i43_sdfrbpq_1_0/Q`` into the next chain flop, +0.016 ns at the
  fast corner): that flop hangs on a buffer of an inner tree net and is
  clocked early.

Sign-off
~~~~~~~~

``signoff run signoff/needlefish_na_fourth.toml --record`` on the final
layout (final DEF SHA-256 ``ab63ebe4...``), with the inputs of commit
``a078880``: ``SIGNOFF PASS``, 30 checks passed, in 29 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 275 s
   PASS  electrical   19 of 19 items passed, 357 s
   PASS  slack        39 of 39 items passed, 366 s
   PASS  frozen       5 of 5 items passed, 497 s
   PASS  drc          3 of 3 items passed, 1724 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS needlefish_na_fourth: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.102 ns (func, slow), shift-mode recovery +0.385 ns, hold +0.016 ns
(fast), worst transition 0.750 ns; its timing summary is
``runs/timing_fourth.rst``. The sign-off command counts 2,231 cells added and
none resized, moved or removed (the ECO log counts 2,384 new instances), and
1,524 nets rerouted. Power on the workload is 39.60 mW against the third
stepping's 38.42 mW, mostly the spare flops' clock; the static drop on VDD is
0.066% (0.791 mV, 0.789 mV before).

Fifth stepping runs
-------------------

Each run is the fix's own script on the fourth stepping's layout of its
time; the masks column is ``make fifth-masks`` where it ran.

==========================================  =============================================
Run                                         Result
==========================================  =============================================
1. Touched nets routed again from nothing   Stopped (FLW-978): a tie net to be cut had
                                            Metal4; the taps of ``saturated`` and
                                            ``take_status`` have Metal4 and Metal5
2. Every other wire held; branch nets       Stopped (DRT-0073): the branch nets' own
   rerouted from one pin                    copies walled their pins in
3. Branches from a pin, joined to the       Extraction found the 16 branch nets open:
   set-aside wire                           the two meet only inside a cell pin
4. The router goes on from each branch      Closed, but it tapped Metal4 and Metal5
   net's wire                               with new Via3 and Via4 on 6 nets
5. Blockages on Via3 and Metal4 but on      The router dropped the branch nets' upper
   the branch nets' shapes                  wire (too close to the blockages)
6. Holes 0.3 um wider than the shapes       Held: Metal1 to Metal3 changed only
7. On the final fourth stepping: wires      Held: Metal1 to Metal3 changed only (final)
   over the used spares may move below
   Metal3, flops with a reset only
==========================================  =============================================

Run 7 first stopped (DRT-0073) on a spare output pin that the fourth
stepping's wires had walled in, since no way into an unconnected output is
kept; wires with nothing above Metal3 over the used spares may now move below
Metal3. Its first mapping also put ``errors_reserved`` on a spare flop 881 um
away, the nearest with a reset, and three new nets broke the 0.8 ns
transition limit (1.16 ns); the fourth stepping's run 6 followed.

The fix
~~~~~~~

``ECO: used`` lines of the final run, with the spare-cell map's positions:

=====================  ==============================  ==========================
Function               Spare                           Island
=====================  ==============================  ==========================
``reserved_event``     ``spare_i56_and3_1_0``          status request
``reserved_next``      ``spare_i68_a21o_1_0``          crossbar
``errors_reserved``    ``spare_i68_sdfrbpq_1_1``       crossbar
``saturated_low``,     ``spare_i68_nor4_1_0``,         crossbar (one group)
``_high``, ``_last``,  ``nor3_1_0``, ``inv_1_0``,
``_any``, seen_next,   ``nand3_1_0``, ``mux2_1_0``,
``saturated_seen``     ``sdfrbpq_1_0``
``response_10``,       ``spare_i57_a21o_1_0``,         response registers
``_16``, ``_17``,      ``nor2b_1_0``, ``or2_1_0``,
``_20``                ``a21o_1_1``
=====================  ==============================  ==========================

13 spares used, 2,311 left. 26 nets routed from nothing (the new nets, the
four old next-state nets, the used spares' tie nets), 16 nets kept their wire
and got a branch, and 32 wires over the used spares could move below
Metal3. No cell was added, removed, moved or resized, fill included (the
script compares every instance).

New paths on the fix's own extraction (slow corner for setup, fast for hold):
setup +2.59 ns or more into the two flops and +4.7 ns or more into the
response registers; hold +0.29 ns or more. No net breaks the transition
limit.

Masks
~~~~~

``make fifth-masks`` on the final layouts:

.. code-block:: text

   Changed masks: Metal1 Via1 Metal2 Via2 Metal3
   PASS: the base layers, the pins and the held layers (Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2) are unchanged

``make fifth-masks-self`` shows the comparison failing on a copy with one
Metal4 wire moved.

``make arrival REVISION=fifth`` finds every sink within 1.9 ps of the fourth
stepping's arrival (the fix adds loads only on data nets).

Sign-off
~~~~~~~~

``signoff run signoff/needlefish_na_fifth.toml --record`` on the final
layout (final DEF SHA-256 ``d6f3fbd0...``), with the inputs of commit
``16b11c7``: ``SIGNOFF PASS``, 30 checks passed, in 28 minutes.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 29 s
   PASS  coverage     4 of 4 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        39 of 39 items passed, 297 s
   PASS  frozen       15 of 15 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1577 s
   SIGNOFF PASS needlefish_na_fifth: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off command counts no cell added, resized, moved or removed and 45
nets rerouted. Its timing, power (39.60 mW) and drop match the fourth
stepping's to the reported digits; its timing summary is
``runs/timing_fifth.rst``. The final netlist is equal to the twice-patched
RTL (sign-off ``equiv`` and ``make fifth-equiv``).

Mutants of the fix
~~~~~~~~~~~~~~~~~~

The sign-off command's default draw puts no mutant into the fix's new logic,
so ``make fifth-mutants`` runs 24 hand-written ones
(``tests/cases/fifth_mutants.txt``), each breaking one rule of the interface's
"Fourth and fifth steppings" section: the revision, which indices count as
reserved, which words and reads set and clear bit 10, where bits 10 and 20
stand, when STATE[20] is sampled and from which units, whether a STATE read
clears SATURATED, and the reserved response. Each is run through the fifth
bench list and random seed 2 (13 runs) in the simulator until one fails. Run
at commit ``ea68f74`` on the twice-patched copies, in 19 s:

.. code-block:: text

   fifth-mutants: unchanged sources pass 13 runs
   fifth-mutants: set_by_other_error             killed by +test=config +seed=1
   fifth-mutants: 24 of 24 mutants killed
   fifth-mutants: PASS

The other 23 fall to ``+test=fifth``. Two more mutants survive every run, and
reading the RTL shows why no run can kill them: ``clear_loses_event`` drops a
reserved word's event when a clearing ERRORS read loads at the same edge,
which never happens, since a take needs ``cfg_ready`` and ``cfg_ready`` is low
while ``status_second`` (and so ``rsp_load``) is high; ``seen_reset_one``
starts ``saturated_seen`` at 1, which no response shows, since every STATE
response is loaded two edges after the take that reloads it. With two that
only restate a value, they are the bad input of ``make fifth-mutants-self``,
which fails on all four survivors as it must. A list text found other than
once and a mutant that does not build were each seen to stop the check with a
failure.

``make fifth-mutant-equiv`` synthesizes the copies with
``clear_loses_event`` and proves the netlist equal to the twice-patched RTL
(both proofs pass, 1 min 17 s, at ``db469de``); ``make
fifth-mutant-equiv-self`` runs the same on ``revision_1`` and both proofs
fail, as they must (4 min). For ``seen_reset_one`` the equivalence check
ended undecided in its one-way mode (no relation between the registers found
after 886 s) and in its mode from reset with ``rst_n`` named (its search used
up its share at 1,132 s of a 1,500 s budget), both run by hand, so that
mutant's equivalence rests on the reading above alone.

A third attempt, in the low-power revision's work, took the configuration
port alone: the mutant's copy synthesized with the configuration port as
top, proved against the twice-patched port's reference in the mode from
reset (``rst_n`` held low for 2 cycles, ``scan_en`` at 0). It ended NOT
EQUIVALENT in about 30 s at the data of four response bits (9, 11, 13 and
20), with the same verdict when a clear's end was not counted as an edge.
The checker's 11-cycle trace shows both ports' responses equal at every
cycle, with the registers' next values apart at its end, so the difference
comes at an edge that the trace does not reach. The port's inputs are free
in such a proof, where the block drives them from the ingress buffer and the
landing units, so the verdict does not show a difference at the block's
ports, and it was not followed further. The mutant stays listed.

Not run or left open
--------------------

- ``make views REVISION=fourth`` first stopped at the SPEF read-back: the
  extracted SPEF names more absent instances (the spare diodes) than the
  reader lists before its message limit, and the 1,553 spare outputs on no
  net were counted as nets that drive nothing. The read-back now notes the
  limit (a name that it no longer lists would leave its net unannotated,
  which the read-back's other checks catch) and counts outputs on no net
  apart. The Liberty read-back's output tolerance also gained the inputs'
  5 ps rounding, since the fourth stepping's fast model exceeded the old
  bound by 0.4 ps. ``make views REVISION=fourth`` then wrote its 13 views and
  read each back, the spare-cell map among them.
- The fix's functions were checked by the bench and by equivalence, not by
  a gate-level simulation of the fifth stepping's netlist outside the
  sign-off command's own (``gatesim`` passed in both runs).
