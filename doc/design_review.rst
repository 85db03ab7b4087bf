Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. A second
set of cases was later worked through the same plan, and the changed plan
(synchronized reset assertion, ordered configuration writes, the fourth
barrier rule and the packet format) was reviewed again in the same way. Each
row gives the failing case, its severity, the fix and the test or run that
covers it. Bench runs are named by their ``+test`` argument. Landing-unit
runs are in ``tests/landing``, front-end runs in ``tests/front``, and the
protocol models in ``model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Operations on one word issued at cycles n and n+2 corrupt it, because
       the bypass compared against the writes at n+1 and n+2 and missed the
       same-edge write at n.
     - serious
     - Bypass from the results written at n and n+1, youngest first.
     - ``tests/landing`` collision runs with an SRAM model that returns X on a
       same-edge read and write; ``model/landing.m`` and its off-by-one
       variant, which fails.
   * - 2
     - A combined entry held as one 16-bit increment and a mask gives 2767 or
       -32768 for -30000 plus two +20000, instead of 10000.
     - serious
     - Two exact 18-bit increments an entry, at most four operations an
       entry, one saturating add at issue. Bounds stated in the interface.
     - ``+test=saturation``; ``tests/landing`` saturation runs.
   * - 3
     - At 8 entries, four expanders fill the queue in two cycles while 8 to
       12 operations are still in flight.
     - serious
     - A skid buffer on each lane, as deep as the ready round trip.
     - ``tests/landing`` four-lane runs at 8, 32 and 48 entries with drains
       every cycle.
   * - 4
     - In-order expanders with random cores land 3.63 words a cycle, and four
       cores can never reach 4.0.
     - serious
     - Two descriptors in hand, sending from the older one whose unit can
       take it. The workload keeps runs in progress on different cores.
     - ``+test=workload`` (FIGURE landing_words_per_cycle) and
       ``+test=random``.
   * - 5
     - A chain walk that waits for registered read data takes two cycles a
       descriptor.
     - serious
     - Next pointer and last flag from the SRAM outputs to the address mux.
     - ``+test=oneword``; placed timing of the path.
   * - 6
     - With 2048 axons every entry is a head, so a chained descriptor
       overwrites another axon's head.
     - serious
     - Entries that no live axon uses as its head hold chained descriptors.
     - ``+test=config`` (chains at high axon use).
   * - 7
     - A looping chain never ends, and a run from neuron 500 of length 64
       wraps into the half bit.
     - serious
     - Walk bound of 512 with a sticky error. Run clipped at 511 with a
       sticky error.
     - ``+test=config`` (two-descriptor loop with a packet queued behind a
       spike, base 500 length 64).
   * - 8
     - evt_ready rises three cycles after reset while the clear takes 512
       cycles, so a spike waits 500 cycles.
     - serious
     - Clear through both ports in 256 cycles, and no port is ready until
       every clear is done.
     - ``+test=reset``.
   * - 9
     - The four columns fit only a narrow range of cell area.
     - serious
     - Column widths and channel heights are derived from the measured core.
     - Floorplan check in CI.
   * - 10
     - All eight queues in the routing column sit at about 110% density.
     - serious
     - Each queue sits beside its pipeline and spills into the routing
       column, split by measured area.
     - Placed density by region.
   * - 11
     - The early SRAM clock does not cover the SRAM input hold time.
     - serious
     - A delay cell on each register-driven SRAM address and data pin, with
       the ECO whitespace kept apart.
     - Hold at both corners on SRAM pins and the hold-cell area.
   * - 12
     - The mask rule was stated the wrong way round.
     - minor
     - Corrected.
     - ``+test=saturation`` (every start and end parity);
       ``tests/front`` expander runs.
   * - 13
     - scan_en is constant in both timed modes, so its budget times nothing.
     - minor
     - None. The budget still holds scan_in and scan_out.
     - None.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Spikes of timestep t+2 have the parity of t and can land in half t
       while it is still being drained, and drn_half can change under a core
       that is still draining.
     - serious
     - Barrier rule 4: no spike of t+2 and no drn_half change until every
       integration core has its last drain data of t.
     - ``model/timestep.m`` (fails without rule 4); ``+test=drains``.
   * - S2
     - An asynchronous reset assertion changes a routing SRAM enable inside
       its setup and hold window, and the routing SRAMs are never cleared.
     - serious
     - Reset assertion is synchronized as well as its release, and the
       paths from the synchronizer through the register clear arcs to the
       SRAM pins and output ports meet setup at the next edge.
     - ``+test=reset`` (reset in each cycle of a descriptor write) for the
       function; ``make check-reset-paths`` on every revision's final layout
       for the timing (``runs/reset_paths.rst``); ``make xreset`` for what
       the registers without reset take at the edge after the clears.
   * - S3
     - A scale or descriptor write overtakes a spike already accepted, so a
       run mixes old and new scales.
     - serious
     - Writes wait for hold and quiet before they are applied.
     - ``+test=config``.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A spike on port 5 that waits behind a busy bank while port 0 completes
       a descriptor write reads the new entry, though it was accepted first.
       A spike accepted on port 5 just after the write's last word can still
       use the old table, since the write is not seen until earlier port 0
       spikes are granted.
     - serious
     - The order is exact against port 0 and free against ports 1 to 15, and
       the interface says so. Tagging every ingress entry with a write epoch
       would give a global order, at a cost in every port, and no user of the
       block needs it.
     - ``+test=config`` (writes between port 0 spikes).
   * - R2
     - A descriptor write that waits behind a 16,000-cycle chain is lost when
       reset falls in that time, and the host cannot see it.
     - serious
     - The interface states that a write not yet applied is lost at reset and
       must be repeated.
     - ``+test=reset`` (reset in each cycle of a descriptor write).
   * - R3
     - With the last spike accepted at edge A, a sample of drn_pending at edge
       A+2 under the plan's wording could read the value registered at A+1,
       and a drain at A+3 could then clear a word before its first write.
     - serious
     - Rule 2 names the first valid sample, edge A+2, which sees the register
       set at A+1.
     - ``+test=drains``; ``model/timestep.m`` (drn_pending lag).
   * - R4
     - DESC, DATA, STATUS, DATA, DATA: the rule said the STATUS word is both
       dropped and started as a packet.
     - minor
     - The incomplete write is discarded and the new word is carried out.
     - ``+test=config`` (malformed packets).
   * - R5
     - The saturation bounds had their names swapped: 0 plus +32000, +32000,
       -32000 gives 767, below the stated lower bound.
     - minor
     - Names swapped, with the example in the interface.
     - ``+test=saturation``.
   * - R6
     - The status sampling edge was internal, and OPERATIONS could count one
       or four for four operations that meet on one word.
     - minor
     - A stated sampling window, and OPERATIONS counts operations sent by the
       expanders.
     - ``+test=config`` (status reads during traffic).
   * - R7
     - A reset that falls inside the first stage's setup window loses three
       edges of words, not two.
     - minor
     - Counted from the first edge that samples rst_n low.
     - ``+test=reset``.
   * - R8
     - A response word waiting with rsp_ready low vanishes at reset without a
       transfer.
     - minor
     - Stated as the reset's effect.
     - ``+test=reset``.

Protocol model counterexamples
------------------------------

Each variant of the protocol models that must fail gives a counterexample,
and each counterexample is a test case.

.. list-table::
   :header-rows: 1
   :widths: 4 50 46

   * - #
     - Counterexample
     - Test
   * - M1
     - With the bypass one edge off, drains of one word accepted at edges 1
       and 3 read undefined data at edge 4, as the first writes zero.
     - ``+test=drains`` (drains of one word two cycles apart);
       ``tests/landing`` collision runs.
   * - M2
     - With the bypass one edge off, operations on one word issued at edges
       4 and 6 lose the first increment.
     - ``+test=drains`` (same word 1, 2 and 3 cycles apart);
       ``tests/landing``.
   * - M3
     - A ready that ignores the operation already in the expander register
       drops it when drains hold the queue full.
     - ``tests/landing`` (four lanes with a drain every cycle).
   * - M4
     - Without rule 4, a spike of timestep t+2 lands in half t before the
       last integration core has drained it.
     - ``+test=drains`` follows rule 4; ``model/timestep.m``.
   * - M5
     - Without the drn_half hold, one core switches the half while another
       still drains.
     - ``+test=drains``; ``model/timestep.m``.
   * - M6
     - A wait of one edge in step 2 samples drn_pending before it rises and
       drains a word before its first write.
     - ``+test=drains`` and ``+test=latency`` (drn_pending high at A+2).

Review of the third stepping
----------------------------

The plan of the third stepping (the interface page's "Third stepping" section
and the specification's section of that name, in their first form) was
reviewed against the requirements before the patch was written, by a reviewer
who had no part in it. Two of its cases were run on copies of the
configuration port and the landing unit in the simulator. The interface and
the plan were then changed as the fix column says, and the test patch was
written from the changed interface by an author who did not write the RTL
patch. ``+test=saturated`` is the third stepping's bench run. The ECO log is
the flow log of ``make third``. Two details of the physical plan changed
after the review, on the evidence of the ECO's runs (see the run record of
the third stepping): new flops go into the nearest chain rather than one into
each chain, and a flop with no clock leaf with room within 40 um gets a twin
leaf buffer. These two changes were not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A clamp written at W = R-4 to R+2 around a clearing read of index 5
       (R the edge after which ``rsp_valid`` is high). Simulated: returned
       and cleared for W up to R-2, kept for the next read from R-1 on.
     - holds
     - None needed. The interface now states the rule against R alone.
     - ``+test=saturated``, timing sweep at W = R-3, R-2, R-1 and R, plain
       and clearing, with and without an earlier clamp of the same unit.
   * - T2
     - A bench that sees only the ports cannot check "every clamp written at
       or before A+1 is returned", since W is internal, and the first text's
       "may or may not" bullet contradicted its own rule.
     - moderate
     - The rule is stated against R. The interface gives the two port-side
       bounds: no counter word before X+9 for a spike accepted at X, and
       the drn_pending bound P-2 on the last write.
     - ``+test=saturated`` (sweep from X+9; a read accepted at P-3 after a
       16-descriptor chain must return the clamp).
   * - T3
     - Counter at 29000, operations +1000, +1000, +1000, -2000, +2000 reach
       the lanes in that order, every partial sum in range. A backlogged lane
       lets the last one be summed first: the write sees 33000, clamps, and
       the drain returns 31767. This broke the plan's "not set" rule and the
       base page's "any grouping" sentence.
     - serious (text)
     - Both statements now use an order-free condition: start value plus all
       positive increments at most 32767, and plus all negative increments
       at least -32768. The RTL is unchanged, and the base text is corrected
       for every revision.
     - ``+test=saturated`` (sums exactly at both bounds in three orders, no
       bit); the model's may window for mixed signs in every run.
   * - T4
     - The one-sign "if and only if" ignored clearing reads and drains in
       flight, was stated per unit, and did not say that zero increments and
       masked halves never clamp.
     - moderate (text)
     - The rule is per counter and per interval (from reset, a drain, or a
       clearing read that returned the bit). Zero increments and masked
       halves are named.
     - ``+test=saturated`` (both bounds in each unit, weight and scale 0 and
       masked halves beside counters at a bound, drains at the bounds).
   * - T5
     - Clamps in both halves of one word, and in all eight units at one edge.
     - holds
     - None needed.
     - ``+test=saturated`` (one word at opposite bounds, 0xFF with the four
       banks at one edge).
   * - T6
     - A drain, the counter clear after reset, or an operation one or two
       cycles after a drain through the bypass setting a bit.
     - holds
     - None needed.
     - ``+test=saturated`` (drains of 32 words at the bounds, then a read of
       0).
   * - T7
     - Reset falling while operations and a clearing read of index 5 are in
       flight, and the first read after it.
     - holds
     - The text says "writes made after the reset".
     - ``+test=saturated`` (five resets 1 to 4 edges after the STATUS word
       is taken or while its response waits, then every register checked).
       A reset at the edge that takes the STATUS word is not reached.
   * - T8
     - If the ECO copied the bypass multiplexer and both adders for the
       overflow test, about 1,200 cells would load the one-cycle loop, and
       the plan gave no loop slack.
     - serious (plan)
     - The ECO takes every net whose function the routed netlist already has,
       found by simulating both netlists on the same random values. The
       overflow test reused the routed saturation logic: the patch adds 134
       gates in all, 16 flops, and no copy of the adders.
     - ECO log: cells added, and the slack into the ``clamp`` flops
       (+1.18 ns or more at the slow corner); ``make loop-report``;
       sign-off timing.
   * - T9
     - The cross-die wire of about 2 mm cannot meet the 0.8 ns transition
       limit unbuffered, against "no logic on the way".
     - minor (text)
     - The plan says "through buffers only". The repair buffers it, and the
       path has a whole cycle with no exception.
     - Sign-off transition and timing; ECO log (slack into ``saturated``).
   * - T10
     - The rule "nearest leaf with room" allows a gated leaf. On the write
       stage's gated clock a clamp flop would hold 1, and a clearing read
       could never clear the bit.
     - serious (plan)
     - New flops are clocked only from leaves of the free-running clock,
       found by function, or from a new leaf buffer on the parent of the
       nearest one. The final netlist is proved equal to the patched RTL.
     - ``make third-equiv``; sign-off equiv and rtl checks.
   * - T11
     - The plan gave no ECO budget, named no equivalence proof and no
       sign-off configuration.
     - moderate (plan)
     - Budget of 3,272 added or resized and 2,181 moved, from the second
       stepping's 109,075 placed instances; removed cells are listed;
       ``signoff/needlefish_na_third.toml``.
     - Sign-off goals ``cells_changed`` and ``cells_moved``.
   * - T12
     - The new flops change the chain lengths, the eight configuration-port
       flops land in one chain, and a flop appended at a chain's end could
       end it on the synchronizer's first stage.
     - minor (plan)
     - Each new flop is stitched ahead of the nearest scan flop, so no chain
       changes its end. The chain lengths are recorded.
     - ``make third-checks`` (scan shift through every chain, floorplan and
       chain targets).
   * - T13
     - Index 5 reads 0 in revision 0, which software could take as "no
       clamps".
     - minor (text)
     - The interface tells software to read ``STATE[19:16]`` first.
     - ``+test=saturated`` (STATE reads 0x00010A00 at rest).

Review of the changed third-stepping layout plan
------------------------------------------------

The two layout details that changed after the review above (nearest-chain
stitching and twin leaf buffers) were reviewed in turn, from the requirements,
the changed plan and the run record, by a reviewer who had no part in them.
No tool was run for this review; its delay figures are estimates from the
cell tables.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - A twin leaf buffer that drives one flop, where its model drives eight,
       clocks that flop up to 0.05 ns (slow) and 0.02 ns (fast) early.
     - holds
     - The plan says "within the tree's skew" instead of "with its
       neighbours'".
     - Slack of the new paths in the ECO log; sign-off slack.
   * - U2
     - The twins load their parent nets and the touched tree nets are routed
       again, so existing sinks arrive later (mean insertion 2.204 to
       2.206 ns), which no report lists sink by sink.
     - minor
     - The plan and the run record say so.
     - Sign-off clocks and slack; not reported sink by sink.
   * - U3
     - Where the nearest leaf's parent net is full, the script fell back
       silently to the nearest leaf with room at any distance.
     - moderate (latent)
     - The script stops if a clock pin ends farther than the 40 um reach.
       The layout was built again with the check and its DEF is unchanged.
     - ``make third`` (stop FLW-958, not reached).
   * - U4
     - Reset connections have no reach bound (4 to 255 um in the final
       run), and the worst shift-mode recovery path went from +0.439 to
       +0.419 ns.
     - minor
     - Recorded in the run record. Not changed, since the measured slack
       covers it and a change would need the layout signed off again.
     - Sign-off slack (shift mode).
   * - U5
     - ``scan_en`` is constant in both modes, so its new connections are
       never timed.
     - minor
     - Recorded; they are held to transition, capacitance and fanout.
     - Sign-off electrical.
   * - U6
     - Fanout of every touched tree net.
     - holds
     - None needed.
     - Sign-off electrical (worst fanout 8).
   * - U7
     - Scan-shift hold on the new links, and test time with a chain of 782.
     - holds
     - None needed. The longest chain costs 9 more shift cycles a pattern.
     - ECO log (new links +0.11 ns or more); scan shift.
   * - U8
     - The floorplan check allows a spread of 17, and the integration notes
       gave only the base's chain lengths, so a tester could unload chain 6
       nine bits short.
     - moderate (text)
     - The integration notes give the third stepping's lengths chain by
       chain. The check's bound is listed as a weakness.
     - ``make third-checks`` prints the lengths.
   * - U9
     - Nothing kept a new flop from being stitched next to the
       synchronizer's stages.
     - minor (latent)
     - The script skips the synchronizer's stages as stitching neighbours.
       Not reached in the final run.
     - ``make third-checks`` (chain 0 and the last flops).
   * - U10
     - Which start cells can move.
     - holds
     - None needed: only a resized cell can move.
     - Sign-off goal ``cells_moved``.
   * - U11
     - The configuration's comment said the new flops hang on existing
       leaves, the review table gave the clamp slack as over 1.2 ns, and the
       plan's loop sentence and "incremental" routing were incomplete.
     - minor (text)
     - Each text corrected to the run record.
     - Run record of the third stepping.

Review of the fourth and fifth steppings
----------------------------------------

The plan of the fourth and fifth steppings (the interface page's "Fourth and
fifth steppings" section and the specification's section of that name, in
their first form: the spare-cell mix, sizes, places and connections, how the
fix maps onto them and how the masks are held) was reviewed against the
requirements before the spare cells were placed, by a reviewer who had no part
in it and did not see the fix's patch or scripts. The reviewer measured the
third stepping's routed layout (the fourth stepping's start), compared the
second and third steppings' final DEFs, and simulated the planned
configuration-port change on a copy of the third stepping's RTL. The plan was
then changed as the fix column says. The ECO logs are the flow logs of ``make
fourth`` and ``make fifth``; the run record of the fourth and fifth steppings
gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - 11 of the 17 existing nets that the fix taps (the eight ``saturated``
       outputs, the index-4 select, ``cfg_word[1]`` and the status gate's
       enable) have wire on Metal4, one also on Metal5 and Via4, and no net
       of the same function avoids it. Routing them again from nothing
       changes the masks that the fifth stepping holds.
     - high
     - A net that only gains pins keeps its wire, and the router goes on
       from it to the new pins. Blockages on Via3 and Metal4 everywhere but
       on those nets' own shapes keep it from tapping their upper wire, and
       the script stops if any of their shapes above Metal3 changes. Only
       nets that lose a pin are routed again, and they must lie on Metal3 and
       below.
     - ``make fifth-masks`` (Via3 and up unchanged); sign-off ``frozen``
       (layers).
   * - V2
     - Between the second and third steppings, 109 nets with unchanged pins
       got new wires, 51 of them on Metal4 to Via4: the incremental router
       moves neighbours of the nets that it routes.
     - high
     - Every other wire is copied into special wiring, which the routers do
       not move, and set aside for the fix's route, then given back.
     - ``make fifth-masks``; sign-off ``frozen``.
   * - V3
     - The fix cuts the tie branches of the spares that it takes; a tie net
       with wire on Metal4 would change that mask.
     - medium
     - A first attempt routed the tie nets on Metal2 and Metal3 only, with
       every other wire held or with the others making way, and did not
       close (walled-in pins, then thousands of violations). The fourth
       stepping counts its tie nets on Metal3 and below, and the fix counts a
       spare as free only if every tie net of its inputs lies there.
     - ECO log of ``make fourth`` (tie nets on Metal3 and below); ECO log of
       ``make fifth`` (FLW-978 stops on a lost pin above Metal3).
   * - V4
     - One nor4 of the OR of SATURATED in each of two islands 215 um apart
       gives a 1.03 ns transition at the slow corner, over the 0.8 ns limit.
     - medium
     - The OR is nor4, nor3 and an inverter into a nand3, and it shares one
       island with the hold multiplexer and the flop (a group of the fix).
     - ECO log of ``make fifth`` (new paths); sign-off ``electrical``.
   * - V5
     - One hot island "at the status index and response registers" cannot
       be at both, which lie 321 to 420 um apart, and ``rsp_valid``'s flop
       lies 1,294 um from the east edge.
     - low
     - Three configuration-port islands (status request, response
       registers, ERRORS and SATURATED) and one beside the ``rsp_valid`` pin.
     - ECO log of ``make fourth`` (island points).
   * - V6
     - The reach depends on the grid's origin (120 um in gives a largest
       reach of 450 um and 26 cells beyond 300 um), and dropped grid points
       leave holes beside the SRAMs.
     - low
     - The origin is stated. Dropped points stay dropped; the reach is
       reported.
     - Spare-cell map (``make views REVISION=fourth``), reach table.
   * - V7
     - The island areas are 359 and 423 um2 (kit LEF), and a 240 um grid
       gives about 1.4% to 1.8%, not 1.3%.
     - low
     - Figures corrected; the target stays 1% to 2%.
     - ECO log of ``make fourth`` (spare area).
   * - V8
     - The fix changes the connections of four existing cells, not one.
     - low
     - Text corrected. The final mapping moves the D pins of four response
       registers and rewires no other existing cell.
     - ECO log of ``make fifth``.
   * - V9
     - Nearest-chain stitching of the spare flops gives a chain spread of 14
       to 21, and the plan stated no bound.
     - low
     - The floorplan check takes the number of flops stitched after the
       flow, as in the third stepping, so its bound (101) is loose. The
       fourth stepping's chains hold 772 to 788 flops (spread 16), listed in
       the integration notes.
     - ``make fourth-checks`` (chain lengths, scan shift).
   * - V10
     - Checked and holding: the fifth stepping's function at the stated
       edges (simulated), the gate mapping of bits 10, 16, 17 and 20, no
       floating input, fanout of the tapped nets, tie-cell fanout, antenna
       protection of Metal2 and Metal3 routes, distance from the listed
       global-route overflow, room for every hot island and the budget base
       of 109,221 cells.
     - holds
     - None needed.
     - ``+test=fifth``; ``make fifth-equiv``; sign-off run of the fifth
       stepping.

Review of the low-power revision
--------------------------------

The power plan of the low-power revision (the specification's "Low-power
revision" section) was reviewed against the requirements and the interface
page by a reviewer who had no part in it, with the fifth stepping's RTL, its
constraints and its sign-off power data at hand. The reviewer traced every
register of the landing unit against the unit gate's enable list, ran the
bench's 13 runs on scratch copies of the RTL with P1 and P2 applied and a
monitor that flags any register change in a cycle with the enable low (none
in any run), timed a four-cell example of a tied spare gate, and recomputed
the estimates from the per-instance table. The plan was then changed as the
table says.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A spare gate whose enable is tied low gives a constant clock in the
       analysis: in the functional mode the island's spare flops have no
       clock and the scan inputs that their outputs drive have no launch,
       so 84 endpoints are unconstrained and 84 clock pins unclocked, which
       the sign-off's constraint checks fail. Shown on a four-cell example.
     - serious
     - The gate's enable is held low by the island's first spare flop (D
       tied low, reset on the reset tree), so the analysis propagates the
       clock. A fix re-ties the enable to the island's tie-high by metal.
     - Functional-mode constraint checks (``constrained``) of the sign-off
       run of the low-power layout; shift hold at the fast corner.
   * - L2
     - The budget holds only on the sign-off figure, which weighs each SRAM
       enable state by the product of the pins' duties. Counted access by
       access the fifth stepping draws about 58.8 mW and the revision would
       draw about 53 mW. No saving in the plan brings that near 35.0 mW,
       since the accesses are what the function needs.
     - serious
     - None in the design. The locked goal is the sign-off figure, and the
       power record and the README give the access-counted figure beside it
       for every revision.
     - ``scripts/power_breakdown.py`` on each power run (both figures).
   * - L3
     - P3 assumed the spare flops' clock wiring disappears, but 57 of 70
       islands hang on new leaf buffers because no leaf with room lay within
       40 um, and 70 closed gates still draw about 0.13 mW. The saving is
       0.3 to 0.6 mW, not 0.9.
     - minor
     - Estimate lowered to 0.6 mW (0.3 to 0.85). The spares are now placed
       before the tree is built, so their gates are ordinary sinks.
     - Spare-cell line of the breakdown of the low-power run.
   * - L4
     - P2's figure of 451 free-running flops counts 43 gated address and
       entry registers; the free-running ones are 408 (2.14 mW), 400 once
       the drain registers stay on the input clock.
     - minor
     - Figures corrected. The estimate stays at 2.0 mW with the 138
       every-edge buffers that serve only landing units.
     - Breakdown of the low-power run.
   * - L5
     - P2 and P4 both counted the every-edge buffers that serve landing
       units.
     - minor
     - P4 is estimated on the 4.1 mW of every-edge tree that P2 leaves: 0.35
       mW. The plan's total falls from 5.8 to 5.4 mW, a margin of 0.8 mW.
     - Breakdown of the low-power run.
   * - L6
     - A register-matched proof of P2 fails in two states that reset cannot
       reach: the clear running after it is done (``clearing`` with
       ``clear_done``), and an empty ring with its room flag low. The
       ungated unit leaves these states, the gated one holds them.
     - minor
     - Both terms added to the enable. They add nothing in reachable states.
       A third such state, the ring's tail pointer at 10 to 15, is handled
       in the proof: each queue is first proved equal from reset to a copy
       that holds the pointer when nothing is allocated.
     - ``make lp-equiv`` (three proofs, all pass) and ``lp-equiv-self``.
   * - L7
     - Hold paths from the drain registers, which stay on the input clock,
       into the gated unit gain the unit gate's delay at the capture end
       (today 0.096 to 0.108 ns at the fast corner), and the worst setup
       path (0.102 ns) starts at ``drain_valid``.
     - minor
     - Left to the flow's hold and setup repair, within the 2% hold-cell
       budget.
     - Fast-corner hold in both modes and slow-corner setup of the low-power
       layout.
   * - L8
     - The plan said no input port reaches a gate's enable, but the drain
       address gate's enable comes from ``drn_valid`` (2.1 ns of slack).
     - minor
     - Text corrected: no input port reaches the new gate's enable.
     - None needed.
   * - L9
     - P1's cause figures were wrong: 2.84 mW is close to all 1,536 group
       registers (2.88 mW), and the three idle lanes' share is 2.20 mW. The
       stage gates' 235 tree buffers (1.07 mW) make up the rest.
     - minor
     - Figures corrected; the estimate of 2.4 mW stands.
     - Breakdown of the low-power run.
   * - L10
     - Checked and holding: the unit gate's enable list against every
       register of the unit in reachable states; P1's stale registers never
       read; P1 and P2 together through all 13 bench runs; the crossbar's
       enable path (about 1 ns of slack left with the unit gate's clock 1 ns
       early); scan and reset through nested gates; the rejected skipped
       read and its figures; the whole-run window of the power figure; the
       statement on glitch power.
     - holds
     - None needed.
     - Bench runs on the revision's RTL; the lock-step test; the sign-off
       run of the low-power layout.
