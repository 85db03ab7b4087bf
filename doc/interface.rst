Interface
=========

Needlefish-NA has one clock input and one reset input. Every other port is
synchronous to the rising edge of ``clk`` and is registered at the boundary
inside the block. This page gives everything that can be seen at the ports and
in the status registers, so that you can build a model of the block from it.

Ports
-----

==================  =====  =========  ====  =========================================
Port                Width  Direction  Edge  Function
==================  =====  =========  ====  =========================================
``clk``             1      in         S     Core clock, 125 MHz (shift clock in scan)
``rst_n``           1      in         S     Reset, active low
``evt_valid``       16     in         W     Event word valid, one bit a port
``evt_ready``       16     out        W     Event port can take a word
``evt_data``        256    in         W     Event words, port ``i`` on bits ``16*i+15:16*i``
``drn_valid``       8      in         E     Drain request, one bit a landing unit
``drn_addr``        64     in         E     Drain word address, unit ``u`` on bits ``8*u+7:8*u``
``drn_half``        1      in         E     Counter half that drain requests read and clear
``drn_ready``       1      out        E     Drain ports can take requests
``drn_rvalid``      8      out        E     Drain read data valid
``drn_rdata``       256    out        E     Drain read data, unit ``u`` on bits ``32*u+31:32*u``
``drn_pending``     2      out        E     Operations of timestep parity ``p`` still to be written
``rsp_valid``       1      out        E     Response word valid
``rsp_data``        32     out        E     Response word
``rsp_ready``       1      in         E     Response receiver can take a word
``scan_en``         1      in         S     Scan shift enable
``scan_mode``       1      in         S     Scan test mode
``scan_in``         16     in         S     Scan chain inputs
``scan_out``        16     out        S     Scan chain outputs
==================  =====  =========  ====  =========================================

Handshakes
----------

A word moves on a valid/ready channel at a rising edge of ``clk`` where both
valid and ready are high. ``evt_ready`` and ``rsp_valid`` come from registers.
A sender may raise ``evt_valid`` without waiting for ``evt_ready``, and must
hold the word until it is taken. ``rsp_valid`` stays high with the same
``rsp_data`` until the word is taken.

The drain channel has no ready per unit. While ``drn_ready`` is high, every
request (``drn_valid[u]`` high at an edge) is accepted at that edge. Requests
at an edge where ``drn_ready`` is low are ignored.

Event words
-----------

Bit 15 tells a spike from a configuration word.

=======  ===================================================
Bits     Spike word (bit 15 = 0)
=======  ===================================================
15       0
14       Timestep parity: the counter half that the spike lands in
13:11    Must be 0, ignored
10:0     Axon
=======  ===================================================

The routing bank of a spike is ``axon[1:0]`` and its head descriptor is entry
``axon[10:2]`` of that bank.

Each bank takes at most one spike a cycle. Where several ports hold a spike
for one bank, the bank grants them round robin, starting from the port after
the one it granted last, so a spike at the head of its port buffer is granted
within 16 grants of its bank. The order in which spikes of different ports reach a bank is not
otherwise defined, and spikes of one port leave in the order accepted.

Configuration words (bit 15 = 1) are valid only on port 0. On ports 1 to 15 a
configuration word is accepted, dropped when it reaches the head of its port
buffer, and sets error bit 9.

Configuration packets
---------------------

Bits 14:12 of a configuration word give its kind.

=====  ===========  =========================================================
Kind   Name         Other bits
=====  ===========  =========================================================
001    DESC         ``[10:9]`` bank, ``[8:0]`` entry. Three DATA words follow.
010    SCALE        ``[10:8]`` integration core, ``[7:0]`` unsigned scale
011    STATUS       ``[11]`` clear after read, ``[10:3]`` ignored, ``[2:0]``
                    register index
100    DATA         ``[11:0]`` payload
other  (malformed)  none
=====  ===========  =========================================================

Bit 11 of DESC and SCALE words is ignored. A descriptor write is a DESC word
followed by three DATA words on port 0, carrying descriptor bits 11:0, 23:12 and
35:24 in that order. Spikes on port 0 may stand between the words of a packet
and are handled as usual. Error bit 8 is set in these cases:

- A word of an unlisted kind is dropped.
- A DATA word outside a descriptor write is dropped.
- A DESC, SCALE or STATUS word that arrives while a descriptor write still
  waits for DATA words discards the incomplete write. The new word is then
  carried out as usual, so a STATUS word still gets its response.

Bit 11 of a STATUS word matters only for the ERRORS register, and in the
third stepping also for the SATURATED register (see "Third stepping").

Descriptors
-----------

==========  ======  ==========================================================
Bits        Field   Meaning
==========  ======  ==========================================================
2:0         core    Integration core, and so landing unit, of the run
11:3        base    First neuron of the run
17:12       length  Run length less one (1 to 64 neurons)
25:18       weight  Signed weight, two's complement
34:26       next    Entry of the next descriptor in the same bank
35          last    The chain ends with this descriptor
==========  ======  ==========================================================

A spike reads the head descriptor at ``axon[10:2]`` and then, while ``last``
is 0, the descriptor at ``next``. A chain stays inside its bank. Any entry that
no live axon uses as its head can hold a chained descriptor. The routing SRAMs
are not cleared by reset: write every entry that a spike can reach before the
first spike. A walk stops after 512 descriptors. If the 512th is not marked
``last``, error bit ``bank`` (0 to 3) is set, and the 512 descriptors read are
all expanded.

Each descriptor's run covers neurons ``base`` to ``base + length``. A run that
would pass neuron 511 is clipped at 511, and error bit ``4 + bank`` is set. The
increment of every neuron in the run is ``weight * scale[core]``, a signed
16-bit value (-32640 to 32385). Every scale is 1 after reset.

Counters
--------

Each integration core has 1024 counters: 512 neurons in each of two halves.
Counter word ``{half, neuron[8:1]}`` of landing unit ``core`` holds the even
neuron in bits 15:0 and the odd neuron in bits 31:16. Counters are signed
16-bit and saturate at -32768 and 32767. After reset every counter is 0.

A spike of parity ``p`` adds the increment of each neuron in each run of its
chain into counter half ``p``. Increments to one counter are summed exactly in
groups of at most four operations, and each group is added to the counter with
one saturation. Each drain of a word returns it and sets it to zero.

Saturation with both signs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grouping of increments is not visible at the ports. Where every increment
to a counter between two drains has one sign, the result equals the
saturated exact sum. Where both signs meet, the result can differ from the
saturated exact sum, and then lies between the two bounds below, for a start
value ``c`` and increments ``i1 .. in`` in order of arrival.

- Upper bound: ``sat(c + sum of the negative increments)``, then the positive
  increments added with saturation after each.
- Lower bound: ``sat(c + sum of the positive increments)``, then the negative
  increments added with saturation after each.

For example, ``c = 0`` with +32000, +32000 and -32000 gives 767 when each is
added alone and 32000 when all three are summed first. The bounds are 767 and
32000.

A counter equals the exact sum in any grouping where its start value plus the
sum of its positive increments is at most 32767 and its start value plus the
sum of its negative increments is at least -32768. A condition on the partial
sums in order of arrival is not enough: a unit takes the heads of its four
lanes together, so an operation that arrives late on one lane can be summed
ahead of earlier operations that wait on another.

Drains
------

A drain request for unit ``u`` at word address ``a``, accepted at edge 0, reads
counter word ``{drn_half, a}`` and clears it. ``drn_rvalid[u]`` is high for
one cycle after edge 3 with the word on ``drn_rdata``. A request can be made at
every edge. Drains take priority over landing in their unit.

``drn_half`` is sampled together with each request.

Order on one word
-----------------

Each operation is counted exactly once: either in the value that one drain
of its word returns, or in the word that the last drain leaves. A drain
returns every operation on its word that was not returned by an earlier
drain and whose write came at or before the edge that accepts the drain
request. Two drains of one word one cycle apart are served in order, and the
second returns only what was written between them. For an operation still in
flight when a drain is accepted, the order is free. Operations from several
expanders that meet on one word in one cycle are summed, in no visible order.
The queue combines an operation into a waiting entry of the same word. In the
word's value this can be seen only through saturation. Otherwise it shows
only in timing, since it saves SRAM writes and so lowers the back pressure
that reaches the event ports.

A drain request every cycle on one unit holds back its landing for as long as
it lasts, and operations for that unit then wait, with back pressure to the
expanders. No operation is lost. This is why the timestep protocol below waits
on ``drn_pending`` before draining.

Timestep protocol
-----------------

``drn_pending[p]`` is high while an accepted spike of parity ``p`` still has
operations to write. For a spike accepted at edge A, a receiver that samples
``drn_pending`` at edge A+2 or later sees it high until the spike's last
operation is written. After the write at edge W, a sample at edge W+2 or later
sees it low, unless another spike of parity ``p`` is in flight.

The integration cores and feature cores follow this barrier:

1. The feature cores send every spike of timestep ``t`` (parity ``t % 2``).
2. The integration cores sample ``drn_pending[t % 2]`` from edge A+2 on,
   where A is the edge that accepted the last spike of ``t``, and wait until
   it is low.
3. They set ``drn_half`` to ``t % 2`` and drain.
4. No spike of timestep ``t + 2`` is sent, and ``drn_half`` does not change,
   until every integration core has received its last drain data of
   timestep ``t``. Spikes of timestep ``t + 1`` may be sent throughout.

A spike of parity ``p`` sent while half ``p`` is being drained can be split
between the drained value and the next timestep, so rule 4 is needed.

Configuration order
-------------------

A descriptor or scale write takes effect after every spike that was accepted
on port 0 before the write's last word, and before every spike that is
accepted on port 0 after it. Against spikes on ports 1 to 15 the order is
free: such a spike that is accepted close to the write, or that waits in its
port for a busy bank, may use the old or the new tables. Send configuration
while ports 1 to 15 are quiet when that matters.

While a write waits, no bank grants a spike of any port. The write is applied
once the walks in progress have ended and their operations have left the
expanders. That can take a whole walk of 512 descriptors, and longer while
drains hold a landing unit back. The configuration port takes words in port
0's order, so a STATUS word behind a waiting write is taken only after the
write has been applied.

Status registers
----------------

A STATUS word with index ``r`` returns one response word. Let A be the edge at
which port 0 accepts the STATUS word and R the edge after which ``rsp_valid``
is high with its response. In every revision R is at least A+3, and later
while words ahead in port 0 or an untaken response hold the configuration
port. The register is sampled at an edge between A and R, so events in that
window may or may not be counted.
While ``rsp_valid`` is high and not taken, the configuration port takes no
more words from port 0. Spikes ahead of the first configuration word in
port 0's two-entry buffer still leave for their banks, and once a
configuration word is at the head, port 0 accepts only what the buffer can
still hold.

=====  ==========  ==========================================================
Index  Name        Value
=====  ==========  ==========================================================
0      ID          ``0x4E464E41``
1      ERRORS      Sticky error bits, listed below. With bit 11 of the STATUS
                   word set, every bit that is returned is cleared.
2      SPIKES      Spikes accepted on all ports, modulo 2^32
3      OPERATIONS  Counter-word operations sent by the expanders through the
                   crossbar, modulo 2^32. Each operation counts once, however
                   it is combined later. Drains and the reset clear do not
                   count.
4      STATE       ``[1:0]`` drn_pending, ``[2]`` drn_half, ``[15:8]``
                   QUEUE_ENTRIES
5-7    (reserved)  0 (the third stepping uses index 5: see "Third stepping")
=====  ==========  ==========================================================

======  ===================================================================
Bit     Error (ERRORS register)
======  ===================================================================
3:0     Walk of bank ``j`` stopped at 512 descriptors without ``last``
7:4     Run in bank ``j`` clipped at neuron 511
8       Malformed configuration word or packet
9       Configuration word on ports 1 to 15
31:10   0
======  ===================================================================

An error of bits 0 to 7 is set before ``drn_pending`` falls for the spike that
caused it. An error that a response does not return stays set for the next
read.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer on ``clk`` both when it falls
and when it rises, so that no SRAM access is cut off between edges. Two edges
after ``rst_n`` falls the whole block is in reset. In scan mode
(``scan_mode`` high) ``rst_n`` acts directly.

Let E be the first edge that samples ``rst_n`` low. Where ``rst_n`` falls
close to an edge, E can be that edge or the next one. The block is in reset
from edge E+1 on. Every word accepted before E+2 that has not yet been fully
handled is lost, and so is a response word that is not yet taken (``rsp_valid``
falls without a transfer). A drain request accepted at E-2 or later returns no
data. A descriptor or scale write whose last word was
accepted but that was not yet applied is lost too, so repeat any write that
was in progress after a reset. The minimum reset is ``rst_n`` low across 3
rising edges of ``clk``.

After ``rst_n`` rises, each landing unit writes zero to all 512 counter words
through both SRAM ports, which takes 256 cycles. Until every unit is done,
``evt_ready``, ``drn_ready`` and ``rsp_valid`` stay low, and drain requests
are ignored. ``drn_ready`` and every ``evt_ready`` rise at the same edge, at
most 262 edges after ``rst_n`` is first sampled high. The routing descriptors
keep their contents, and the scales and status registers are reset.

Latency
-------

With nothing contending, a spike accepted at edge 0 has its first counter word
written at edge 9 at the latest, and no spike has a counter word written
before edge 9. A drain request accepted at edge 0 returns its
data after edge 3. Sustained landing is four counter words a cycle where the
runs in progress in the four banks go to four different integration cores.
Where the runs in progress of k banks all go to one integration core, and no
two operations waiting in that core are for one word, the core lands one word
a cycle and each of the k banks lands 1/k of a word a cycle, to within 0.01
over 800 cycles.

Back pressure
-------------

An accepted spike waits at the places below while the stage after it is busy.

====================  ======  ======  =================================================
Place                 Each    Spikes  Passes the spike on when
====================  ======  ======  =================================================
Port buffer           port    2       its bank grants the port
Bank output register  bank    1       the bank's lookup holds no waiting spike or write
Lookup, waiting       bank    1       the walk of the spike ahead has ended
====================  ======  ======  =================================================

A bank grants a spike at every edge where its output register is empty or
passes its spike on, so a walk in progress does not hold up the next grant.
While a bank walks a long chain and no configuration write waits, a port that
alone sends to that bank therefore has four more spikes accepted at the edges
where it offers them: one waits in the lookup, one in the bank's output
register and two in the port buffer. A fifth is accepted only after the walk
has ended. When a walk ends, at most three of its descriptors are not yet fully
expanded: two in the expander and one in the lookup's output register.

The operations of each bank wait in a lane of three in each landing unit, and
then in that unit's queue. A unit takes the next operation of all its lanes
together, and holds a bank back only while that bank's lane is full. The banks
that send to one core are therefore served alike, also while drains hold the
core back. Where two banks receive spikes at the same edges whose chains have
the same runs in one core, each on words of its own, their operations land at
rates within 1% of each other over 600 cycles or more.

Third stepping
--------------

The third stepping (register-set revision 1) adds one status register and a
revision field. Everything else on this page holds for it unchanged: ports,
clocks, modes, the other registers, latencies and throughput. In the base, the
second stepping and the compact derivative (register-set revision 0) the text
above holds as written: index 5 reads 0 and ``STATE[31:16]`` reads 0.

=====  ==========  ==========================================================
Index  Name        Value in the third stepping
=====  ==========  ==========================================================
4      STATE       As above, and ``[19:16]`` the register-set revision: 1.
                   ``[31:20]`` read 0.
5      SATURATED   ``[7:0]`` sticky clamp bits, bit ``u`` for landing unit
                   ``u``. With bit 11 of the STATUS word set, every bit that
                   is returned is cleared. ``[31:8]`` read 0.
6-7    (reserved)  0
=====  ==========  ==========================================================

Software tells the revisions apart by ``STATE[19:16]``: 0 in the base, the
second stepping and the compact derivative, 1 in the third stepping.

When a bit is set
~~~~~~~~~~~~~~~~~

Bit ``u`` is set by a write of landing unit ``u`` that clamps: a write-back
whose saturated result differs from the exact sum of the counter and its
group of increments (see "Counters"), in either half of the word, that is
where the exact sum of a half lies below -32768 or above 32767. A write that
clamps both halves sets the bit once. Writes of several units at one edge set
their bits together. Take a counter's interval to start at reset, at each
drain of its word and at each clearing read that returned bit ``u``; an
operation that a drain did not return counts in the interval after it.

- Where, within an interval, a counter's start value plus the sum of its
  positive increments is at most 32767 and its start value plus the sum of
  its negative increments is at least -32768, no write to that counter clamps.
- Where every increment to a counter within an interval has one sign, and its
  start value plus their sum passes the bound of that sign, a write to that
  counter clamps and the bit is set. Once a counter sits at a bound, each
  further increment of that sign into it clamps again.
- Otherwise (both signs, and some order of the increments passes a bound) a
  write may or may not clamp, since that depends on the grouping, which is not
  visible at the ports. The counter value then lies between the bounds of
  "Saturation with both signs".
- An increment of zero (a weight or scale of zero) and a masked half never
  clamp, even into a counter at a bound.
- A drain's zero write never sets a bit, and neither does the counter clear
  after reset.

Where a drain is accepted while an operation on its word is still in flight,
the order is free (see "Order on one word"), and the drained value tells
which interval the operation counted in.

Reading and clearing
~~~~~~~~~~~~~~~~~~~~

Let W be the edge of a clamping write (the edge of the write, as in
"Timestep protocol"), and R the edge after which ``rsp_valid`` is high with
the response of a STATUS word with index 5. The response register is loaded
at edge R with the value that the SATURATED register holds after edge R-1.

- The response returns a clamp if W is at most R-2, and does not return it if
  W is R-1 or later.
- A clearing read (bit 11 set) clears, at edge R, exactly the bits that its
  response returns. A clamp that the response did not return is never lost:
  a clamp written at edge R-1 or later stays set for the next read, even where
  the same bit was returned and cleared.
- A read without bit 11 leaves the register as it is.

Since R is at least A+3 (see "Status registers"), every clamp written at or
before edge A+1 is returned. To bound W from the ports:

- A spike accepted at edge X writes no counter word before edge X+9 (see
  "Latency"), so a response with R at most X+10 returns no clamp that only
  that spike's operations can cause.
- The last write of a spike's parity is at W at most P-2, where P is the
  first edge at or after A+2 (A the edge that accepted the spike) at which
  ``drn_pending`` is sampled low (see "Timestep protocol"). A STATUS word
  accepted at edge P-3 or later therefore returns every clamp of those
  spikes that no earlier clearing read returned.

Reset clears the register, as it does the other status registers. A clamp
whose write had not happened when the block entered reset is lost with its
operation. The first read after reset returns only clamps of writes made
after the reset.

Software should read ``STATE[19:16]`` before it reads index 5, because in
revision 0 index 5 reads 0 whether or not a counter clamped.

Fourth and fifth steppings
--------------------------

The fourth stepping is the third stepping's function (register-set revision
1) on a new layout that carries spare cells. Everything in "Third stepping"
holds for it as written.

The fifth stepping (register-set revision 2) is a fix of the fourth stepping
made in metal only. It adds two bits to the configuration port's registers.
Everything else on this page holds for it unchanged: ports, clocks, modes, the
other registers and bits, the latencies, throughput and the SATURATED
register of "Third stepping". In the base, the second stepping and the compact
derivative (revision 0), and in the third and fourth steppings (revision 1),
the text above holds as written: ``STATE[20]`` and ERRORS bit 10 read 0, and a
STATUS word with index 6 or 7 sets no error bit.

=====  ==========  ==========================================================
Index  Name        Value in the fifth stepping
=====  ==========  ==========================================================
1      ERRORS      As above, and bit 10 set by a STATUS word with index 6 or
                   7 (see "Reserved index"). ``[31:11]`` read 0.
4      STATE       As above, and ``[19:16]`` the register-set revision: 2.
                   ``[20]`` reads 1 when any bit of SATURATED is set as the
                   configuration port takes the STATUS word (see "Saturation
                   summary"). ``[31:21]`` read 0.
5      SATURATED   As in "Third stepping"
6-7    (reserved)  0
=====  ==========  ==========================================================

Software tells the revisions apart by ``STATE[19:16]``: 0, 1 or 2.

Edges
~~~~~

With A and R as in "Status registers", let T be the edge at which the
configuration port takes the STATUS word from port 0. The configuration port takes words
from port 0 in the order port 0 accepted them, and takes no word while a
status read is in progress or its response is not yet taken. For every STATUS
word, T = R-2 and T is at least A+1, so R is at least A+3 as above. The
response register is loaded at R.

Saturation summary
~~~~~~~~~~~~~~~~~~

The response of a STATUS word with index 4 has bit 20 set exactly when the
SATURATED register is not zero after edge T-1, that is as it stands when the
word is taken. A clamping write at edge W (see "Reading and clearing" in
"Third stepping") sets its SATURATED bit at W+1, so:

- the bit is 1 if a clamp at W at most T-2 = R-4 set a SATURATED bit that no
  clearing read of index 5 has cleared at or before T-1;
- a clamp at W = T-1 = R-3 or later does not show in this response;
- a clearing read of index 5 clears at its own R, before the next STATUS word
  is taken, so a STATE read taken after it shows only clamps that the
  clearing read did not return.

Reading STATE never clears SATURATED, whether or not bit 11 of the STATUS
word is set, and ``STATE[20]`` holds no state of its own that software can
clear: it follows SATURATED. Reset clears it with SATURATED.

In terms of the ports: a spike accepted at edge X writes no counter word
before X+9, so a STATE response with R at most X+12 does not show a clamp that
only that spike's operations can cause. With P as in "Reading and clearing",
a STATUS word with index 4 that port 0 accepts at P-1 or later shows every
clamp of the spikes counted there that no clearing read of index 5 returned.

Reserved index
~~~~~~~~~~~~~~

A STATUS word whose index (bits 2:0) is 6 or 7 sets ERRORS bit 10 at its edge
T. Its response is 0, as before, and it is counted as every STATUS word is:
a reserved word that cuts a descriptor packet short also sets bit 8, and one
that arrives on ports 1 to 15 is dropped there and sets only bit 9. Bit 11 of
a reserved STATUS word clears nothing.

Bit 10 is sticky and cleared like the other ERRORS bits:

- A read of ERRORS returns bit 10 set when a reserved STATUS word was taken
  after the last clearing read of ERRORS that returned the bit, or after
  reset, and before the read's own STATUS word. Since words are taken in
  port 0's order, that is every such word that port 0 accepted ahead of the
  read.
- A clearing read of ERRORS (bit 11 set) clears bit 10 at its R only if its
  response returned it. A reserved word taken later is never lost: no word
  is taken between a read's T and its R, so a reserved word cannot set the
  bit at the edge that clears it.
- A reserved word that port 0 accepts at the edge R of a clearing read of
  ERRORS, or in any later cycle, sets the bit after that clear, and the next
  read of ERRORS returns it.

Reset clears bit 10 with the other ERRORS bits.
