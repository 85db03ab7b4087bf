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
     - Reset assertion is synchronized as well as its release.
     - ``+test=reset`` (reset in each cycle of a descriptor write).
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
