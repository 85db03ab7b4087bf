Needlefish-NA specification
===========================

Needlefish-NA is the remote-store network adapter of the event-vision
processor. Sixteen feature cores store spike events into it on the west edge.
Each event is looked up in one of four routing banks, its fan-out is expanded
into counter-word operations, and these land in the counter memories of eight
integration cores, which drain them on the east edge. The block is one flat
level in IHP SG13G2 at 125 MHz with twelve SRAMs. What you can see at the
ports and status registers is given in the interface page. This page gives
the units, the pipeline, the clocking and the physical plan.

Units
-----

=====================  =====  ==============================================
Unit                   Count  Function
=====================  =====  ==============================================
``nf_ingress``         16     Two-entry skid buffer at each event port. Port 0
                              also passes configuration words.
``nf_bank_switch``     1      One round-robin arbiter per bank over the 16
                              ports, with a registered output per bank that
                              takes a spike whenever it is empty or passes
                              its spike on, whatever the lookup holds.
``nf_route_lookup``    4      Routing SRAM (512 x 64, single port) and the
                              chain walk, one descriptor a cycle.
``nf_expander``        4      Two descriptors in hand, one counter-word
                              operation a cycle, increment = weight x scale.
``nf_crossbar``        1      Four expanders to eight landing units,
                              registered at both ends.
``nf_landing_unit``    8      Lane skid buffers, combining queue,
                              read-modify-write pipeline, drain port, counter
                              SRAM (512 x 32, two port).
``nf_config_port``     1      Packet decoder, status registers and response
                              channel.
=====================  =====  ==============================================

The SRAMs (``nf_sram_route``, ``nf_sram_counter``), the clock gate
(``nf_clock_gate`` around sg13g2_slgcp_1) and the reset synchronizer
(``nf_reset_sync``) sit behind wrappers. Each SRAM wrapper ties ``A_DLY`` and
``B_DLY`` to 1, sets every bit-mask input and holds the BIST inputs inactive.

Pipeline
--------

The table gives the edge at which each stage registers its result, for a
spike accepted at edge 0 when nothing contends.

====  =========================================================
Edge  Stage
====  =========================================================
0     Event accepted into the ingress skid buffer
1     Bank arbiter output registered
2     Routing SRAM read
3     Descriptor registered from the SRAM outputs
4     First operation registered in the expander, with its increment
5     Operation registered in the landing unit's lane skid buffer
6     Queue entry written
7     Counter SRAM read on port A
8     Read data registered
9     Result written on port B
====  =========================================================

A drain request registered at edge 0 is issued at edge 1, its read data is
registered at edge 2, and the bypassed old value leaves from the
``drn_rdata`` register at edge 3, together with the write of zero.

Chain walk
~~~~~~~~~~

The next pointer and last flag go from the routing SRAM outputs straight to
its address mux, so a chain is read at every edge. Both ends of that path are
the SRAM's own clock pin, so it has about 1 ns of slack at the slow corner
(6.48 ns clock to output). A read is issued only when its descriptor has a
place to go. The SRAM output holds its value until the next read, so a stalled
walk resumes from the held next pointer. A walk stops after 512 descriptors,
with a sticky error if the last one read is not marked last. The bank is then
free again, and a configuration packet queued behind a spike on port 0 gets
through.

Expander
~~~~~~~~

Each expander holds two descriptors. Every cycle it sends one operation from
the older descriptor whose landing unit can take it, else from the younger.
Operations of one descriptor leave in word order. A run is clipped at neuron
511 with a sticky error. The first word of a run that starts on an odd neuron
masks the even counter, and the last word of a run that ends on an even
neuron masks the odd counter.

Landing unit
~~~~~~~~~~~~

The landing unit is the critical part of the block. Each unit has four lane
skid buffers, one for each expander, a combining queue of ``QUEUE_ENTRIES``
entries and a read-modify-write pipeline in front of its counter SRAM.

A lane's ready signal is a register in the landing unit. Ready registered at
edge t is seen by the expander during the next cycle, which registers its
operation at t+1, and the lane register captures it at t+2. Ready for t is
computed from the occupancy after t-1, before the capture at t is known, so
once ready is decided low the operations admitted by the two earlier ready
values still arrive. The skid buffer holds these two and the operation
captured in the previous cycle, which the queue takes one edge after capture:

.. code-block:: text

   depth    = 1 waiting + 2 in flight = 3
   ready(t) = count(t-1) - pop(t) + ready(t-2) + ready(t-1) + 1 <= 3

At one operation and one pop a cycle the sum is exactly 3, so ready stays
high in steady flow. After a stall the two earlier ready values are low, and a
full lane raises ready at its first pop, so no lane is held back while it has
room. Every pop takes the head of each lane that has one, and lanes with the
same traffic move in step. Lane valid does not enter the ready logic, which
keeps the crossbar wire out of it. The queue depth does not have to cover the
round trip.

The heads of the four lanes are taken together into a combine stage. Heads on
one word form one group, with exact 18-bit sums for each half (a masked half
adds zero) and a count of 1 to 4. The queue is a ring of ``QUEUE_ENTRIES``
slots with head and tail pointers, so allocation order is ring order and the
head is always the oldest entry. Each cycle every group is compared with
every live entry except the one being issued. A match adds in if the combined
count stays at most 4. A match without room closes that entry (its count is
set to 4) and the group takes a new slot, so each word has at most one open
entry and a group never matches two. Groups that match nothing take slots at
the tail in lane order. The combine stage enters the queue only while a
registered flag says that four more entries fit, which keeps the occupancy
count off the entry paths. When the queue is empty, the oldest group issues
directly, which gives the write at edge 9.

Up to four operations enter the queue each cycle. Operations that meet on one
word are summed, and a sum that matches a waiting entry adds into it.
Otherwise it takes a free entry. An entry holds one exact 18-bit increment for
each of its two counters and takes at most four operations, so its sums cannot
overflow. An entry that is issued in the same cycle is not added into.

Each cycle the issue stage sends a drain request if one is waiting, else the
oldest entry. Port A reads at edge n, the read data is registered at n+1, and
port B writes the saturated sum at n+2. A read at edge n can miss the writes
at n and n+1, which belong to the two operations issued just before it. Both
results are kept in bypass registers with their addresses, and the youngest
match replaces the read data.

A drain is an operation of the same pipeline whose new value is zero. It
returns the bypassed old value, so it contains every increment issued before
it, and an increment issued after it lands in the cleared word. Its zero
write goes through the bypass registers like any result, because a drain or
an operation two cycles later meets the same read-during-write hazard.

The landing pipeline was model-checked before its RTL was written (the
protocol models' guide gives the sizes and what they leave out). The model
settled these rules, which the RTL keeps:

- An issued entry's slot is free only from the next edge, and nothing
  combines into it at the edge where it is issued.
- Lanes enter in lane order, and an operation whose word's entry is full
  takes a new entry, so each word has at most one open entry and the address
  match is one-hot.
- The lane skid depth of 3 counts the lane input register.

The timestep model showed that rule 4 of the barrier needs both of its holds
(no spike of t+2, no change of ``drn_half``), and that the wait of step 2 must
start at the edge that accepts the last spike.

After reset each unit writes zero to all 512 words, through both ports at once
in 256 cycles.

Registers that drive SRAM address and data pins have no reset. The SRAM
enables come from registers on the synchronized reset.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A descriptor or scale write is applied only when the bank switch has stopped
granting (``hold``) and the bank switch, every route lookup and every
expander are empty (``quiet``). It is then written in one cycle, and grants
resume. Every spike accepted before the write's last word has then been fully
expanded with the old tables, and every later spike on port 0 uses the new
ones. Port 0 is in order, so its earlier spikes have all left the ingress
buffer before the write's last word reaches the configuration port. A spike
on another port can wait in its ingress buffer behind a busy bank, so the
order against ports 1 to 15 is free.

Timestep status
~~~~~~~~~~~~~~~

Every unit reports the parities of the spikes, descriptors and operations
that it holds, from its registers. The top ORs these into the ``drn_pending``
register, so the flag is set at the edge after a spike is accepted and
cleared at the edge after the last write of its parity.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer in both directions, and the
synchronized reset clears every register with a reset. Assertion therefore
lands on a clock edge too. An asynchronous assertion could change an SRAM
enable inside the SRAM's setup and hold window and leave a routing descriptor
half written, and the routing SRAMs are not cleared after reset. In scan mode
the synchronizer is bypassed.

The registers that the reset clears at E+1 move the SRAM enables and
addresses and the output ports in the same cycle, so every path from the
synchronizer's second stage through a register's clear pin to an SRAM input
pin or an output port must meet setup at E+2, with the reset tree's delay in
it. The timer follows a clear pin to the register's output only with clear
arcs enabled. The flow's routed repair and the ECOs' repairs enable them, and
``make check-reset-paths`` times these paths on every final layout.

Clocks, modes and test
----------------------

=====  =========  ====  =======  ============================
Mode   Clock      Port  Period   Case analysis
=====  =========  ====  =======  ============================
func   core_clk   clk   8.0 ns   scan_en = 0, scan_mode = 0
shift  shift_clk  clk   40.0 ns  scan_en = 1, scan_mode = 1
=====  =========  ====  =======  ============================

Uncertainty is 0.24 ns for setup and 0.04 ns for hold, with 5% OCV on cells
and nets. Transitions are limited to 1.2 ns. Every register group with an
enable is clocked through a clock gate whose ``SCE`` pin is ``scan_en``.
Sixteen scan chains of 772 or 773 flops run from ``scan_in[15:0]`` to
``scan_out[15:0]``, stitched by location. The SRAMs are not on chains, and no
chain ends on the synchronizer's first stage.

Port budgets
------------

===============================  ==========  ===========================
Ports                            Budget      Clock
===============================  ==========  ===========================
``evt_*``                        3.6 ns      core_clk
``drn_*``                        3.2 ns      core_clk
``rsp_*``                        4.4 ns      core_clk
``scan_in``, ``scan_out``        8.0 ns      shift_clk
===============================  ==========  ===========================

Budgets count from the mean clock arrival at the registers. Every port is
registered at the boundary. The driving cell is sg13g2_buf_4 and the load is
20 fF.

Floorplan
---------

The outline is derived from the synthesized area at ``QUEUE_ENTRIES`` = 10.
Utilization counts the standard cells after scan insertion and before repair
and clock tree, plus the SRAMs, over the core.

==============================  ===================================
Item                            Value
==============================  ===================================
Cells after scan swap           1,542,302 um2 (12,365 flops)
SRAMs                           1,805,611 um2
Core at 62% and 1.6:1           1836.96 x 2940.84 um
Die                             1877.28 x 3003.65 um (5.639 mm2)
Starting utilization            61.97%
==============================  ===================================

Every SRAM blocks Metal1 to Metal4 and has its pins on one long edge. Metal5
runs horizontally, so a north-south wire can never cross an SRAM. The core is
cut into four horizontal bands of 734.26 um, one per routing bank, with band
0 at the south, and into four columns.

===============  =========  ===================================================
Column           Width      Contents
===============  =========  ===================================================
West strip       121.92 um  Ingress buffers of the band's four event ports, and
                            the 16-to-4 bank traffic running north and south
Routing column   784.48 um  Routing SRAM j (MX, pins up), its lookup held along
                            the pin edge, its expander, and queue logic above
Centre column    245.07 um  Crossbar, clock trunk, configuration port and
                            landing-unit logic
Landing column   685.49 um  Counter SRAMs 2j (MX, pins up) and 2j+1 (R0, pins
                            down), flush east, facing a 233.83 um channel
===============  =========  ===================================================

The widths follow from the core. The two SRAM columns take 1469.97 um, and the
366.99 um that is left is split so that the centre column keeps 245 um (the
floor is 240 um, and the landing column's snap to the site grid takes up to
0.5 um). Each band holds two counter SRAMs of 219.77 um, their channel and a
60 um gap between the backs of neighbouring bands' SRAMs, so the channel is
734.26 - 2 x 219.77 - 60 = 234.72 um before the snap to rows.

Each lookup's cells are held in a region along its SRAM's pin edge, because
the chain walk runs from the SRAM's outputs back to its own address pins in
one cycle. The landing units' queues sit beside their pipelines in the channel
and the centre column and spill into the routing column at the same height.
Placed density by region is recorded in the runs, and every region is under
65% before repair.

Pins
~~~~

Event ports 4j to 4j+3 sit on the west edge of band j. Drain ports 2j and
2j+1 sit on the east edge in the lower and upper half of band j's channel. The
drain status and response channel sit on the east edge between the backs of
bands 1 and 2. Clock, reset and scan pins sit on the south edge of the centre
column. Signals use Metal2 to Metal5.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. TopMetal1 straps run north-south and TopMetal2
straps east-west over the core, 2.2 um wide at a pitch of 75.6 um, and the
supply pins are on TopMetal2. Metal5 straps, 2.0 um wide at a 30 um pitch,
cross each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes and join
TopMetal1. Static drop is at most 3% per rail.

Clock tree
~~~~~~~~~~

The root is a buffer at the clock pin on the south edge of the centre column.
The trunk runs north through the centre column to the middle of the core,
splits between bands 0 and 1 and between bands 2 and 3, and ends in one branch
buffer in the middle of each band, so that every band is the same trunk length
from the root. The tree builder fills in the bands with leaves of at most 8
sinks (the cells' fanout limit) and a skew bound of 0.25 ns, which keeps the
gated branches with the free ones.

The SRAM clock pins are taken off the clock before the tree is built. Each
SRAM then gets one buffer hung on the tree net that lands nearest the register
mean less 0.5 ns. The early clock gives the SRAM read path, whose clock to
output is 6.62 ns (two port) and 6.48 ns (single port) at the slow corner,
about 0.5 ns more, and covers part of the SRAM input hold time. One delay cell
(sg13g2_dlygate4sd3_1) on each of the 256 register-driven SRAM address and
data pins covers the rest. The first 30 um in front of the SRAM pins is kept
free of these delay cells for the second stepping.

The synchronized reset drives about 1,060 reset pins through a balanced
buffer tree built after placement, because in scan mode ``rst_n`` reaches
them directly and is bounded to 8.0 ns.

Second stepping
---------------

The second stepping is a revision for a package with a noisier supply and
clock. It raises the hold uncertainty to 0.06 ns and limits transitions on
core nets to 0.8 ns, and keeps the outline, pins, SRAMs, clock tree and
logic of the base. It is made by an ECO script (``eco/eco.tcl``) that make
runs on the routed base database, with no RTL change, so the base's RTL,
constraints and scripts still rebuild the base. Its constraints are
``eco/sdc/func.sdc`` and ``eco/sdc/shift.sdc``, which repeat the base's
clocks, port budgets and exceptions and change only the hold uncertainty and
the transition limit.

The ECO runs in this order:

1. Read the routed base, mark every clock net, clock cell and SRAM as not to
   be touched, and take out the fill.
2. Time on extracted parasitics at the sign-off's RC corners (maximum RC at
   the slow corner, minimum at the fast corner).
3. Upsize drivers and add buffers on nets over the transition limit, keeping
   10% of the limit for the new wires, and size only within a cell's
   footprint.
4. Add hold delay at the capture end for ends that miss the 0.06 ns
   uncertainty, then mend setup by sizing and buffering alone.
5. Legalize with every untouched base cell locked, so that only new and
   resized cells can move.
6. Route the touched nets incrementally, so that the other nets keep their
   wires, put the base fill back and fill the remaining gaps.

Budgets count the base's placed standard cells other than fill, which is how
the README counts placed instances: 109,036 in the routed base of release 1.0,
from which they were set. The 12 SRAMs
are frozen and not counted. At most 3% (3,271) may be added or resized
together, and at most 2% (2,180) moved. A cell counts as added when its
instance name is not in the base, as resized when its master differs from the
base's, and as moved when its location differs. A cell that is both resized
and moved counts in both. Removed base cells are counted and reported as
well, and the ECO removes none.

Fill cells are not counted either way. Every base fill cell is taken out
before the ECO and put back afterwards at its own name, master and place,
except where a new, resized or moved cell now stands. The gaps that are left
are filled with new fill cells named ``ECO_FILL_*``. The sign-off
configuration of the second stepping counts added, resized and moved cells
from the base's routed DEF with fill excluded, and its counts are the ones
recorded.

The hold buffers and delay cells of both revisions, the base's 256 SRAM delay
cells included, must stay under 2% of the cell area. The ECO's runs and
figures are in the run records.

Compact derivative
------------------

The compact derivative puts the same netlist (the release 1.0 RTL,
``QUEUE_ENTRIES`` = 10, the same twelve SRAMs, ports, pin sides, clock, modes
and port budgets) into an outline of at most 5,000,000 um2 with a height
between 1.0 and 1.6 times its width, for a smaller slot in the next chip. It
is closed directly in the second stepping's package: 0.06 ns hold uncertainty
and a 0.8 ns transition limit in both modes, with no ECO step. Its settings
are ``flow/compact/config.mk``, its constraints ``flow/compact/sdc``, and its
sign-off configuration ``signoff/needlefish_na_compact.toml``.

==============================  ===================================
Item                            Value
==============================  ===================================
Cells after scan swap           1,542,302 um2 (12,365 flops)
SRAMs                           1,805,611 um2
Core                            1836.96 x 2593.08 um (686 rows)
Die                             1877.28 x 2659.66 um (4.993 mm2)
Aspect ratio                    1.417
Starting utilization            70.18%
==============================  ===================================

The width cannot shrink. A routing SRAM (784.48 um) and a counter SRAM
(685.49 um) stand side by side in every band, and the centre column keeps its
240 um floor for the crossbar and clock trunk, and the west strip its 110 um
floor for the ingress buffers and the 16-to-4 bank traffic, so the core is at
least 1,830 um wide; the base's 1836.96 um is kept. The height then follows
from the slot: 5,000,000 / 1877.28 = 2663.4 um of die at most, with the base's
31.40 um margins top and bottom, which leaves 2600.6 um for the core. Rows
start on the 3.78 um grid from the die's origin, at 34.02 um, so the core
holds 686 whole rows (2593.08 um). The aspect ratio of 1.417 lies inside 1.0 to 1.6. The SRAMs keep
their 1.806 mm2, so all 0.646 mm2 that the outline gives up is taken from
the standard-cell area, and the starting utilization rises from 62% to
70.18%.

Each band is 648.27 um, of which the two counter SRAMs take 439.54 um. The
gap between SRAM backs carries only wires and, between bands 1 and 2, the 38
drain status and response pins, so it is held near its 40 um floor and the
channel keeps the rest. The SRAMs' heights are then set by the global
router's gcell grid (7.2 um): each pin edge, the top of the routing SRAM and
the lower counter SRAM and the bottom of the upper counter SRAM, lies 0.7 to
1.3 um past a gcell line, on the 0.42 um track grid, so that the gcell that
holds the pins keeps most of its tracks; every SRAM back keeps at least
20.25 um to its band's edge. Snapped to the rows instead, the pin edges of
bands 1 and 3 cut their gcells 2.4 to 3.3 um in, and the global route
overflowed at their corners. The channels are 164.11, 163.69, 156.55 and
156.55 um, and the gaps between backs 44.4, 52.0 and 52.0 um. For the same
reason the west strip is 118.08 um, so that the routing SRAMs' east edge lies
1.12 um past a gcell line, and the centre column is 248.9 um. Each landing unit's read-modify-write loop stays beside its
counter SRAM in the channel and the centre column, each lookup stays in its
region along its routing SRAM's pin edge, and the long west-to-east wires run
on Metal5 across the SRAM strips, as in the base. Pins keep their sides and
bands, scaled with the bands. The power grid, clock trunk, reset tree and
scan stitching are the base's scripts on the new outline, and the scan chains
are stitched again by location.

The derivative's repair keeps 10% of the 0.8 ns transition limit for
routing, and aims setup 0.3 ns past zero in the repair after detailed
routing, which extracts at nominal capacitance where the slow corner's
sign-off takes 1.12 times that. An aim of 0.2 ns at global route, tried
first, resized thousands of cells there and took the overflow from 20 gcell
edges to 230.

The runs and their figures are in the run records. Global-route overflow is
not zero: the layout ends 5 tracks over on 5 gcell edges, three inside the
channels of bands 1 and 2, where the landing units' cells stand densest, and
two in the centre column beside the top routing SRAM, the only way north and
south there. Routing the SRAMs at the channels' height instead of the bands'
foot moved the overflow to other SRAM corners without reducing it, and soft
keep-outs beside the routing SRAMs in the centre column, or a channel mouth
kept free only up to the landing column, pushed cells into the channels and
raised it to 34 to 38 edges.

Third stepping
--------------

The third stepping adds the SATURATED status register and the register-set
revision field of the interface page's "Third stepping" section to the second
stepping, as a functional ECO on its routed layout, with no new synthesis or
placement of the block. The frozen RTL stays as it is. The change is a patch
(``eco/third``) that the build applies to copies of the RTL, and the patched
copies are synthesized only to give the change's reference netlist.

Logic and pipeline
~~~~~~~~~~~~~~~~~~

- Landing unit, write stage: the saturating adder's own overflow test (bits
  18:15 of the exact 19-bit sum not all equal) of each half. A write clamps
  where ``write_valid`` is high, ``write_drain`` and ``clearing`` are low and
  either half's test is true. The result goes into a new flop, ``clamp``, with
  the synchronized reset, at the edge of the write (W). The flop drives the
  unit's new output. Nothing else in the unit changes.
- Configuration port: the eight ``clamp`` flags cross the die from the landing
  column to the centre column, through buffers only, into the sticky register
  ``saturated[7:0]``:
  ``saturated <= clamp | (saturated_clear ? 0 : saturated)`` at W+1, where
  ``saturated_clear`` is the existing response load with the registered clear
  bit and register index 5, as for ERRORS. A clamp and a clearing read at one
  edge therefore keep the clamp.
- The status multiplexer returns ``{24'd0, saturated}`` at index 5 and the
  constant revision 1 at ``STATE[19:16]``. The response register is loaded at
  R as before, so the read returns clamps written up to R-2.
- The overflow test ends in the unit's own flop, so the one-cycle
  read-modify-write loop gains only the load of the test's gates (the
  rerouting of the nets that the test reuses moves the loop's slack by a few
  tens of picoseconds either way), and the cross-die wire runs from flop to
  flop with a whole cycle (about 2 mm of buffered wire, under 2 ns). No
  timing exception is added.
- Added state: 8 ``clamp`` flops and 8 ``saturated`` flops, all with the
  synchronized reset and all scan flops, on the free-running clock.

Physical ECO
~~~~~~~~~~~~

The ECO (``eco/third/eco.tcl``) starts from the second stepping's routed
database. ``scripts/eco_patch.py`` compares the reference netlist with the
second stepping's final netlist by simulating both on the same random values
of every register output, port and SRAM output. It finds the registers whose
next state changed (it stops if any other than the ``clamp``, ``saturated``
and ``rsp_data`` registers differs), and for each of them the cells to add:
every net of the reference netlist whose function a routed net already has
is taken from the layout, so only the logic that the layout lacks is added.
The ECO then:

- places each new cell at the centre of the routed nets that feed it and
  legalizes it into free sites with every other cell locked, so no start cell
  moves (a cell that the later repair widens may move);
- removes the cells of the response multiplexer that the change leaves
  without loads;
- clocks each new flop from the nearest leaf of the free-running clock tree
  that has fewer than 8 sinks within 40 um. Where none has, it adds a leaf
  buffer beside the flop, a twin of the nearest leaf's buffer on that leaf's
  parent net, so that the new flop's clock arrives within the tree's skew of
  its neighbours'. It stops if a flop ends farther than 40 um from its leaf.
  Every existing tree cell stays in its place;
- connects each new flop's reset and scan enable to the nearest net of the
  reset tree or scan-enable tree with fewer than 8 loads;
- stitches each new flop into the chain of the nearest scan flop, ahead of
  it, so that no chain changes its end. The eight ``saturated`` flops share
  one chain, and the chains hold 772 to 782 flops;
- routes the touched nets again from nothing, tree nets among them, by
  incremental global and detailed routing that keeps the other wires, extracts
  the wires, mends transitions, hold and setup by buffering and sizing, and
  routes again what the repair changed.

The outline, pins, pin order, SRAMs and the clock and reset tree cells do not
move. The ECO may add or resize at most 3% of the second stepping's 109,075
placed instances (3,272) and move at most 2% (2,181), SRAMs and fill not
counted. The second stepping's constraints (0.06 ns hold uncertainty, 0.8 ns
transition limit) apply in both modes. The final netlist is proved equal to
the patched RTL by the sign-off configuration ``signoff/needlefish_na_third.toml``
and by the project's own equivalence step.

Fourth and fifth steppings
--------------------------

The fourth stepping is the third stepping's layout with spare cells designed
in: the same function (register-set revision 1), a new mask set. The fifth
stepping is a late fix on it (register-set revision 2, the interface page's
"Fourth and fifth steppings") made with metal and via changes only, so that
the base layers, every cell and its place, fill included, stay as they are.

Spare-cell plan
~~~~~~~~~~~~~~~

Spares stand in islands. Every island holds the same logic mix, chosen so that
a fix of a few gates finds each function it needs within one or two islands:

====================================  ======  ============================================
Cell                                  Count   Use in a fix
====================================  ======  ============================================
sg13g2_inv_1                          2       Inversion, freeing a polarity
sg13g2_nand2_1, nor2_1                2 each  Two-input functions, OR trees with NAND
sg13g2_nand3_1, nor3_1                1 each  Decodes of a register index
sg13g2_and2_1, and3_1, or2_1, nor4_1  1 each  Enables, events, wide OR
sg13g2_a21oi_1, o21ai_1               1 each  Sticky bits, multiplexer terms
sg13g2_a21o_1                         2       A sticky bit (``q & keep | set``) or one
                                              more term of a response multiplexer
sg13g2_a22oi_1                        1       Two-way select
sg13g2_nor2b_1                        1       Dropping a term (``x & !y``)
sg13g2_mux2_1                         1       A register's hold multiplexer
sg13g2_xor2_1                         1       Parity, a changed polarity
sg13g2_buf_4                          1       A long new wire, a slew repair
sg13g2_dlygate4sd3_1                  1       A hold repair on a new path
sg13g2_antennanp                      2       A diode on a long new wire
sg13g2_sdfrbpq_1                      1 or 2  A new register (two in the hot islands)
sg13g2_tielo                          7       Ties for every spare input, at most 8
                                              loads each (the cells' fanout limit)
sg13g2_tiehi                          1       A logic 1 for a fix, and the reset tie of
                                              a spare flop with no reset leaf in reach
====================================  ======  ============================================

That is 33 cells and 359 um2 (cell outlines of the kit's LEF) in an island
with one flop, and 34 cells and 423 um2 with two. There are two kinds of
island:

- Grid islands, one flop each, on a 240 um grid over the core, its first point
  120 um in from the core's lower-left corner. A grid point that falls inside
  an SRAM, or within 10 um of one, is left out, since spares there would be
  legalized into the SRAM's channel.
- Hot islands, two flops each, where late fixes are likeliest: three in the
  configuration port (at the status request registers and the status clock
  gate, at the response registers, and at the ERRORS and SATURATED
  registers), one inside the core beside the ``rsp_valid`` pin on the east
  edge, where the response path leaves, one at each landing unit's write
  stage (at its ``clamp`` flop, eight), one at the crossbar and one at the
  bank switch.

The fourth stepping's run gives the number of islands, their area against
the standard-cell area (the target is 1% to 2%) and the reach: for every
standard cell, the distance to the nearest spare of each kind. The spare-cell
map (``make views REVISION=fourth``) gives both. The grid bounds the reach at
about 240 um (Manhattan) away from SRAMs, and cells beside an SRAM whose grid
point was left out lie farther.

Spares are named ``spare_i<NN>_<cell>_<k>``, with ``NN`` the island's number,
so that a fix and the spare-cell map find them. Every spare input is tied to
a ``tielo`` of its own island, at most 8 inputs on each, no spare gate output
drives a load, and every spare is dont_touch in the ECO's repair, so that it
neither sizes nor removes one. The island's ``tiehi`` gives a fix a logic 1,
and ties off the reset of a spare flop that has none (below).

Spare flops are wired so that a fix uses one by metal alone:

- D is tied low. SCE hangs on the nearest scan-enable net with room, within
  60 um (the run stops otherwise).
- CLK hangs on the nearest leaf of the free-running tree with fewer than 8
  sinks within 40 um. Where there is none, a new leaf buffer drives the
  flop: a twin of the nearest leaf buffer within 500 um whose parent net has
  room, placed beside that buffer, or else a buffer on the free-running tree
  net with room whose nearest pin lies nearest, beside that pin. The new net
  carries the wire to the island, so the tree's existing nets keep their
  length and their sinks their arrival, and the repair leaves it as it is.
- RESET_B hangs on the nearest reset leaf with room within 60 um (150 um for
  the hot islands' flops). Otherwise the reset is tied off to the island's
  ``tiehi``. In scan mode ``rst_n`` reaches every reset pin through the
  tree within 8.0 ns, with 0.42 ns to spare in the third stepping, and new
  buffers on that tree, beside leaves or inner nets, broke the bound in the
  ECO's runs. A fix that needs a reset takes a spare flop whose reset is on
  the tree.
- Each flop is stitched into the chain of the nearest scan flop, ahead of
  it, so no chain changes its end; the reset synchronizer takes no new
  neighbour. Its Q drives only that scan link.

A fix therefore moves D from the tie to its logic and takes Q. A spare flop
clocked on the free-running clock can stand in for a flop on a gated branch
by a spare ``mux2_1`` that holds it (D = enable ? next : Q), which is how the
fifth stepping uses one.

Fourth stepping
~~~~~~~~~~~~~~~

The fourth stepping's ECO (``eco/fourth/eco.tcl``) starts from the third
stepping's routed database and nothing else. It takes the fill out, places
each island's cells at the island's point and legalizes them into free sites
with every start cell locked, so no start cell moves; ties, clocks, resets,
scan enables and chains them as above; routes the touched nets by
incremental global and detailed routing; extracts the wires and mends
transitions, hold and setup on the new nets. Every start cell and every spare
is dont_touch during the repair, so it only adds buffers: no start cell is
resized, moved or removed. The ECO then routes what the repair changed, puts
the start's fill back where no new cell stands and fills the rest. Budgets are
the third stepping's: at most 3% of the start's 109,221 placed instances added
or resized (3,276) and 2% moved (2,184), SRAMs and fill not counted. The
second stepping's constraints apply, and the final netlist is equal to the
third stepping's patched RTL, whose function the spares do not change.

Fifth stepping
~~~~~~~~~~~~~~

The RTL patch (``eco/fifth/rtl.patch``, on top of the third stepping's) adds
to the configuration port:

- ``errors_reserved``, ERRORS bit 10: ``errors_reserved <= reserved_event |
  (errors_clear ? 0 : errors_reserved)`` with ``reserved_event = take_status
  & cfg_word[2] & cfg_word[1]``, on the free-running clock with the
  synchronized reset, like the other ERRORS bits;
- ``saturated_seen``, the source of ``STATE[20]``: ``if (take_status)
  saturated_seen <= |saturated``, on the free-running clock with the
  synchronized reset;
- the response multiplexer's new terms and the revision 2.

It maps onto spares and existing nets of the fourth stepping's layout as
follows (net names as in the third stepping's final netlist):

==============================  ==============================================
New function                    Spares and the existing nets that they use
==============================  ==============================================
``reserved_event``              and3 of the status gate's enable (``take_status``)
                                and the buffered ``cfg_word[2]`` and ``[1]``
                                that feed ``status_index``
``errors_reserved`` next state  a21o (``q & ~errors_clear | event``), from the
                                ERRORS bits' own ``~errors_clear`` net
``errors_reserved``             spare flop
``|saturated``                  nor4 of bits 3:0, nor3 of bits 6:4 and an
                                inverter of bit 7 into a nand3, in one island
``saturated_seen`` next state   mux2 selected by ``take_status``
``saturated_seen``              spare flop
``rsp_data[10]``                a21o: index-1 select and ``errors_reserved``,
                                or the old next state
``rsp_data[20]``                a21o: index-4 select and ``saturated_seen``, or
                                the old next state
``rsp_data[17]`` (revision)     or2 of the old next state and the index-4 select
``rsp_data[16]`` (revision)     nor2b: the old next state unless the index-4
                                select
==============================  ==============================================

That is 2 flops and 11 gates, and the D pins of four existing response
registers moved to new nets. No cell is added, removed, moved or resized,
fill included. The script checks that every input of a used spare is driven,
that every new gate drives a load and that no net is left with loads and no
driver.

Spares for the fix are chosen by script: the OR of SATURATED, its hold
multiplexer and the ``saturated_seen`` flop share one island (no spare drives
another island's), and every other gate takes the free spare of its cell
nearest to the pins that it reads. A spare counts as free only if none of its
inputs has been taken off its tie and each of its tie nets lies on Metal3 and
below, so that cutting the spare off its tie touches no held layer, and a
spare flop only if its reset is on the reset tree.

Masks. The router rips up neighbours of the nets that it routes, whatever
their wire type, so the fix (``scripts/held_route.tcl``) is routed with every
other wire held: each held wire is copied into special wiring, which the
routers never move, and set aside until the fix is routed, then given back.

- A net that only gains pins (a spare's output, ``take_status``,
  ``cfg_word[2:1]``, the ``saturated`` outputs, the index selects) keeps its
  wire, on whatever layers it runs, and the router goes on from that wire to
  the new pins. Left alone, it taps the wire's Metal4 and Metal5 with new
  vias, so blockages on Via3 and Metal4 cover the die but for these nets' own
  shapes there, 0.3 um wider.
- A net that loses a pin (the four response bits' old next state, the ties
  of the used spares) is routed again from nothing, and must have no wire
  above Metal3.
- Wires with nothing above Metal3 that the fourth stepping ran over a used
  spare may move, below Metal3, since no way into that spare's output was
  kept.

New wires use Metal2 and Metal3 only, and the script stops if any shape above
Metal3 of a net that it routes changes. The fifth stepping's [frozen] table
therefore holds the base layers, the placement, the clock tree, the pins,
their order and the outline, and the layers Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2. ``make fifth-masks`` lists the
masks that changed.

Both steppings keep the second stepping's constraints, with no new timing
exception; a path that a metal-only fix cannot close is to be redesigned in
the patch. ``make arrival`` compares every clock sink's arrival at the slow
and fast corners between an ECO's start and its result, for the third, fourth
and fifth steppings.

Low-power revision
------------------

The low-power revision is a new mask set that carries register-set revision
2, the fifth stepping's function, with spare cells designed in. It takes the
base revision's place with the same outline (1877.28 x 3003.65 um), pins and
pin order, at the second stepping's constraints (0.06 ns hold uncertainty,
0.8 ns transition), but with a clock insertion delay of its own, to which the
top balances its facing registers. Its power on the workload
(``+test=workload +seed=1``, the whole run at 8.0 ns, typical corner) must be
at most 35.0 mW, against 39.60 mW for the fifth stepping and 38.25 mW for
the base. Its RTL is kept as a source tree of its own (``lp/rtl``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of the fifth stepping and the base, by the sign-off command's
classes and by unit, is in the power record of the runs
(``scripts/power_breakdown.py`` on each run's per-instance table). In short,
of the fifth stepping's 39.60 mW:

=================================  =========  ========================================
Part                               mW         Note
=================================  =========  ========================================
Counter SRAMs                      15.05      8 macros, about 3,930 reads and 4,440
                                              writes each in the 9,601 cycles
Landing-unit flops                 9.24       10,360 flops, 408 of them on the
                                              free-running clock (2.14 mW)
Clock-tree buffers                 8.95       2,620 buffers, of which 329 see every
                                              edge (5.73 mW) and 618 the landing
                                              pipelines' gated edges (3.14 mW)
Other flops                        2.33       2,022 flops, spares not counted
Spare cells                        1.08       84 spare flops on free-running leaves
Clock gates                        0.78       357 gates, every one clocked every edge
Logic                              2.13       port, repair and hold buffers included
Routing SRAMs                      0.05       4 macros
=================================  =========  ========================================

A free-running flop costs about 5.3 uW, one behind a gate that opens in a
third of the cycles about 1.9 uW and one behind a closed gate nothing. The
combinational logic, data switching included, is about 2 mW of the whole, so
operand isolation has little to take. The counter SRAMs' accesses are what
the function needs: on the workload a read hits a word with a write in flight
0 or 1 times in 3,930 reads per unit, and a write leaves its word unchanged 15
to 83 times (the drains of words that hold zero).

Note that the sign-off figure takes an SRAM's clock energy, which its Liberty
view gives for each state of MEN, REN and WEN, as if those enables were
independent, so a write (MEN and WEN, one signal, high in 44% of the cycles)
is counted in 19% of them and a read (41% of the cycles) in 17%. Counted
access by access, the counter SRAMs draw 34.3 mW on the workload, not 15.05
mW, and the fifth stepping about 58.8 mW in all. The budget is judged on the
sign-off figure, and the power record gives the access-counted figure beside
it. A saving in accesses lowers both figures.

Power plan
~~~~~~~~~~

The savings below add up to about 5.4 mW, which brings the fifth stepping's
39.60 mW to about 34.2 mW, 0.8 mW inside the budget. Each estimate is taken
on what the savings before it leave.

====  =====================================  ==============================  ========  ==========================  ==========================================
No.   Saving                                 Cause in the breakdown          Estimate  Cost in area and timing     Risk to the function
====  =====================================  ==============================  ========  ==========================  ==========================================
P1    Load each lane's group registers of    The combine stage's 1,536       2.4 mW    3 clock gates more in each  A group register keeps a stale value while
      the combine stage behind a gate of     registers (2.88 mW) and the     (2.1 to   unit. The enable is         its valid bit is low, so the state mapping
      its own, enabled by that lane's head   stage gates' 235 tree buffers   3.0)      simpler than before.        changes. Covered by the lock-step test and
                                             (1.07 mW) are clocked whenever                                        mutants.
                                             any lane pops, while the
                                             workload feeds each unit from
                                             one lane.
P2    Gate each landing unit's clock near    400 free-running flops (2.10    2.0 mW    8 gates and their enable    A missing term stops a clear, a drain, a
      the root of its subtree, open while    mW), 240 gates' clock pins      (1.5 to   logic. The enable takes     ready change or a bypass. The state mapping
      the unit holds or receives work        (0.53 mW) and the 138 every-    2.6)      the crossbar's valid, and   is kept, so the change is proved equal.
                                             edge buffers that serve only              its gate's clock leads the
                                             landing units (1.66 mW) run in            unit's by up to 1 ns. Hold
                                             every cycle. A unit is busy in            paths from the drain
                                             48% of the workload's cycles.             registers into the unit
                                                                                       gain the gate's delay.
P3    Design the spare cells in before the   The fourth stepping's 84 spare  0.6 mW    One gate an island. A fix   A fix must re-tie the gate's enable and
      tree: each island's spare flops are    flops run every cycle (0.45     (0.3 to   re-ties its enable to the   take the holding flop's output off it, by
      clocked through a spare gate whose     mW) on 54 leaf buffers of       0.85)     island's tie-high by        metal. Scan opens the gate, so the chains
      enable the island's first spare flop   their own (0.63 mW).                      metal.                      shift as before.
      holds low
P4    Build the tree for power: unit gates   About 190 every-edge buffers    0.35 mW   None expected. Insertion    None.
      at the centroid of their subtree,      (4.1 mW) remain after P2.       (0.2 to   and skew stay at their
      gates beside their sinks, no balance                                   0.6)      targets.
      buffers beyond the skew bound
====  =====================================  ==============================  ========  ==========================  ==========================================

A spare gate whose enable is tied to a tie cell would stop the clock in the
timing analysis as well, which takes a tied input for a constant: the spare
flops would have no clock in the functional mode and the scan pins that they
drive no launch. The holding flop's D is tied low and its reset is on the
reset tree, so its output is low after every reset, and the analysis still
propagates the clock through the gate.

Judged and not taken:

- Skipping the SRAM read of a word whose write is still in flight. It saves
  nothing on the workload (0 or 1 read in 3,930 per unit), and it would put a
  9-bit compare into the read enable.
- Skipping the write of an unchanged word. It saves at most 83 of 4,440
  writes in a unit, about 0.1 mW, for a 32-bit compare in the write enable.
- Moving the clear onto a drain's access. A drain already clears its word in
  its own write, and the clear after reset is what makes every counter zero.
- Operand isolation in front of the saturating adders and the bypass
  multiplexer. Their inputs come from registers that load only with a valid
  operation, and all the combinational logic draws about 2 mW.
- Changing the queue depth. Queue entries sit behind closed gates for most of
  the workload, so the depth of 10 costs area but little power.

Glitch power is not in the sign-off figure, since the activity comes from a
simulation without cell delays.

Power logic
~~~~~~~~~~~

The revision's RTL is the twice-patched RTL (the third and fifth steppings'
patches on the frozen RTL) with two changes in the landing unit, P1 and P2.

P1 splits the combine stage's clock gate into one gate a lane. The group
registers of lane j (address, even and odd sums, count) load at a pop in which
lane j has a head, where before they loaded at every pop with any head. A lane
without a head makes no group (its valid bit is cleared as before), so its
registers are never read while they hold the older value.

P2 adds a gate in front of the whole landing unit, at the root of its clock
subtree. Every register of the unit and every gate inside it takes its clock
from this gate, except the drain request's own registers, which stay on the
unit's input clock so that a request is captured in the cycle in which it
arrives. The gate is open in a cycle in which any of these holds:

- an operation arrives on any lane (``lane_valid``), or a lane holds one;
- a lane's ready registers have not both settled high;
- the combine stage holds a group or the queue holds an entry;
- the read, write or bypass stage holds a valid operation;
- a drain request is registered or its data is being returned;
- the counter clear has not finished, or is running;
- the saturation flag is set;
- the queue's room flag is low.

In every other cycle no register of the unit would change, so P2 keeps the
state exactly. ``make lp-equiv`` proves it equal to the twice-patched RTL
unit by unit, since every source outside the landing unit is unchanged. The
twice-patched ring wraps its tail pointer in every cycle, which changes the
pointer only at values 10 to 15 that reset never reaches, and the gated unit
holds it there. The proof therefore first shows, from reset, that each
combine queue equals a copy that leaves the pointer alone when nothing is
allocated, then compares the two landing units with those copies register
for register, with the clock gates read as enables. P1 changes the
state of registers that are not read, so the bench, a lock-step test against
the twice-patched RTL and mutants carry it. The drain request is captured on
the unit's input clock, and the gate opens at the next edge, in time for the
issue stage, so no input port reaches the new gate's enable. The drain
address gate's enable comes from ``drn_valid`` as before.

Several terms of the list overlap in the states that reset can reach, and
two of them, the clear running and the queue's room flag low with an empty
ring, add nothing there at all. They make the enable cover every state, so
that the two designs match register for register. The mutants that drop an
overlapping term are listed with their reasons beside the lock-step test's
mutants.

Scan shift opens every gate (``scan_en`` on SCE), so the chains see the same
flops. Reset is asynchronous and needs no clock. In the spare-cell islands a
spare gate clocks the island's spare flops, held closed by the first of them
(P3), so they draw no clock power until a fix re-ties the enable by metal.

Layout
~~~~~~

The revision is laid out as the flow variant ``lp`` (``flow/lp/config.mk``)
in the base's outline and core, with the base's column widths (west strip
121.92 um, centre column 245.07 um) and its pins at the base's places. Each
routing SRAM stands centred on its band's channel instead of at the band's
foot. The channel (235.93 um) is taller than a routing SRAM (191.34 um), so
no height of the core is blocked by both SRAM columns, and a north-south wire
finds either the routing column or the channel open beside every SRAM. Every
SRAM pin edge lies 0.65 to 1.08 um past a line of the global router's 7.2 um
gcell grid, as in the compact derivative. The routing SRAMs' east edge is not
aligned, since that would take 3.84 um from the west strip.

The spare islands are placed after global placement, before the scan chains
are stitched and the reset tree is built. There are 56 on the 240 um grid and
14 hot ones, each fixed at the nearest free place on the rows within 120 um
of its point (400 um for a hot island, since the ``rsp_valid`` pin faces the
strip between SRAM backs), in 4 rows of 68 sites. Besides the plan's mix, an
island holds a spare clock gate (sg13g2_slgcp_1) whose CLK is an ordinary
sink of the clock tree, whose SCE is ``scan_en`` and whose GATE the island's
first spare flop holds low (P3), and 7 ties, each among the at most 8 inputs
that it drives. Every spare flop's reset is a sink of the reset tree, and
every spare flop is on a scan chain. The tie nets are routed on Metal2 alone,
with Metal1 at the pins, so that a fix cuts a spare off its tie in the lowest
layers.

The clock gates are moved to the centre of the flops that they clock before
the tree is built, and each landing unit's gate to the centre of its whole
subtree. The tree builder then aims at a clock slew of 0.2 ns at the slow
corner, against its own aim of about 0.1 ns, which halves the buffers that
delay the free-running sinks on paths that see every edge. The builder moves
gates towards its trunk as it builds. An SRAM's clock branch may reach 800 um
for its tap, and where no tap lands within 0.1 ns of its aim, it takes a
second buffer or a delay cell from an earlier tap. The repair after detailed
routing mends slew against 0.7 ns, since it extracts at nominal capacitance.
The runs are recorded in ``runs/lp.rst``.
