Integration
===========

Needlefish-NA is the remote-store network adapter of the event-vision
processor. Sixteen feature cores store spike events into it on the west edge,
four routing banks expand each spike into counter-word operations, and these
land in the counter SRAMs of eight landing units, which the integration cores
drain on the east edge. The block is one flat placed and routed macro
(``needlefish_na``) in IHP SG13G2 with twelve SRAMs, one clock (``clk``,
125 MHz) and one reset (``rst_n``). Every other port is synchronous to the
rising edge of ``clk`` and registered at the boundary. The meaning of the
ports is given in the Interface page, and this page covers what you need to
place, connect and time the block in the chip.

Revisions
---------

The block comes in revisions with the same outline, pins and SRAMs. The
second stepping is an ECO on the routed base with no RTL change, which changes
only buffers and cell sizes. The third stepping is a functional ECO on the
second stepping that adds the SATURATED status register and the register-set
revision field of the interface page, with the same ports and constraints;
its clock tree gains 16 sinks and 7 leaf buffers. The fourth stepping is the
third stepping's function with 70 islands of spare cells added (84 spare flops
on the clock tree, 54 clock leaf buffers), a new mask set. The fifth stepping
is a fix on the fourth stepping in metal and vias only (register-set revision
2): its base layers and the layers from Via3 up are the fourth stepping's. The
compact derivative is the base's RTL in a smaller outline, described in the
specification. The low-power revision carries the fifth stepping's function
(register-set revision 2) in a new mask set with clock gates added in the
landing units. It has the base's outline, pins and pin order and the second
stepping's constraints, but a clock tree and insertion delay of its own.

=============================  ================  ==============
Revision                       Hold uncertainty  Max transition
=============================  ================  ==============
``base``                       0.04 ns           1.2 ns
``eco`` (second stepping)      0.06 ns           0.8 ns
``third`` (third stepping)     0.06 ns           0.8 ns
``fourth`` (fourth stepping)   0.06 ns           0.8 ns
``fifth`` (fifth stepping)     0.06 ns           0.8 ns
``compact`` (derivative)       0.06 ns           0.8 ns
``lp`` (low-power revision)    0.06 ns           0.8 ns
=============================  ================  ==============

All have 0.24 ns of setup uncertainty, 5% OCV on cells and nets and the same
port budgets. A top built for one takes another once the clock of its facing
registers is balanced to that revision's insertion delay (see "Port timing and
clock").

Hand-off views
--------------

``make views REVISION=base`` (or ``eco``, ``third``, ``fourth``, ``fifth``,
``compact`` or ``lp``) writes the views
of one revision to ``build/needlefish_na/views/REVISION/``, reads each one
back, and lists every file with its size and SHA-256 in ``views.txt`` under
the commit. It fails if any read-back fails, and ``make views-self`` shows
each read-back failing on a broken copy of its view. Run it without ``-j``.
No view is committed, so take every view of the revision you tape out from
one run at the commit you integrate.

=================  ====================================  ===============================================
View               Files                                 Read back by
=================  ====================================  ===============================================
Routed database    ``needlefish_na.odb``                 The router, for placement, 12 SRAMs, wires and
                                                         pins
DEF                ``needlefish_na.def``                 OpenROAD, against the database's cells, nets
                                                         and ports
GDS                ``needlefish_na.gds``                 KLayout, for top cell, outline, cells and both
                                                         merged SRAM layouts
LEF abstract       ``needlefish_na.lef``                 OpenROAD, for size, pins, supply pins and
                                                         obstructions on Metal1 to Metal5
Liberty            ``needlefish_na_slow.lib``,           OpenROAD, for operating point, pins and the
                   ``needlefish_na_fast.lib``            port slacks of a wrapper
Netlist            ``needlefish_na.v``                   OpenROAD, against the database's ports and cells
SPEF               ``needlefish_na_slow.spef``,          OpenROAD on the netlist, for every driver with a
                   ``needlefish_na_fast.spef``,          load annotated
                   ``needlefish_na_typical.spef``
SDC                ``func.sdc``, ``shift.sdc``           OpenROAD on the netlist, for no warning and a
                                                         clean ``check_setup``
Spare-cell map     ``needlefish_na_spares.tsv``          Its own script, against the DEF's spares, their
                   (fourth and fifth steppings)          places and state, and the islands
=================  ====================================  ===============================================

The spare-cell map lists every island (place, spread, cells, area) and every
spare cell with its place and whether a fix has used it, with the nets that a
used one now reaches, and gives the reach from the block's cells to the
nearest free spare of each kind. The netlist view leaves out the spare
antenna diodes, as it does the router's, and the SPEF names them.

The slow Liberty model is at 1.08 V and 125 C, the fast one at 1.32 V and
-40 C. The views have these limits:

- The Liberty models are written from the functional constraints without the
  ``set_driving_cell`` lines, so their inputs switch ideally. The flat block's
  input hold at the fast corner then reads 0.006 ns at ``drn_addr``, against
  0.049 ns behind sg13g2_buf_4 (the base views run in Team tools, section
  Hand-off views), so you must time your own drivers.
- There is no model of the shift mode. Time scan shift on the netlist with the
  SPEF and ``shift.sdc``.
- The model's output checks are pessimistic, because the flat block credits
  the clock path that the launching register shares with the register the
  budgets count from. They may read worse by up to the early-late spread of
  that register's clock arrival, while inputs agree within 5 ps. The
  read-back logs the largest difference of each direction and check
  (``work/liberty_slow.log`` and ``work/liberty_fast.log``).
- The slack of ``rst_n`` through the model is not compared, because its bound
  ignores clock latency.
- The slow and fast SPEF are the typical extraction with capacitance scaled by
  1.12 and 0.88, as sign-off's RC corners are.

Outline, pins and layers
------------------------

The die is 1877.28 x 3003.65 um (5.639 mm2). The core is set to (20.16,
31.40) to (1857.12, 2972.24) um, and its rows run from y = 34.02 to 2971.08 um
in the base layout. The rows are cut into four horizontal bands of
734.26 um, band 0 at the south, each with its routing SRAM on the west side and
its two counter SRAMs flush east. Signals are routed on Metal2 to Metal5.
Every SRAM blocks Metal1 to Metal4, and TopMetal1 and TopMetal2 carry the
power grid over the whole core, so plan no top-level routing across the block.

=================  ====================================================  =====  ======
Group              Ports                                                 Side   Layer
=================  ====================================================  =====  ======
Events, port i     ``evt_valid[i]``, ``evt_ready[i]``,                   West   Metal3
                   ``evt_data[16i+15:16i]``
Drains, unit u     ``drn_valid[u]``, ``drn_rvalid[u]``,                  East   Metal3
                   ``drn_addr[8u+7:8u]``, ``drn_rdata[32u+31:32u]``
Drain status       ``drn_half``, ``drn_ready``, ``drn_pending[1:0]``     East   Metal3
Response           ``rsp_valid``, ``rsp_ready``, ``rsp_data[31:0]``      East   Metal3
Configuration      words in on event port 0, responses out on ``rsp_*``  West   Metal3
Clock              ``clk``                                               South  Metal2
Reset              ``rst_n``                                             South  Metal2
Scan               ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``,   South  Metal2
                   ``scan_mode``
=================  ====================================================  =====  ======

Event ports 4j to 4j+3 are spread evenly over band j, 20 um in from its edges.
Drain ports 2j and 2j+1 sit in the lower and upper half of band j's landing
channel. The drain status and response pins sit between the backs of bands 1
and 2, from y = 1473.78 to 1527.96 um in the base layout. The south pins lie in the centre column from
x = 939.84 to 1158.24 um at a 6.24 um step, from west to east
``scan_in[15]`` to ``scan_in[0]``, ``scan_mode``, ``rst_n``, ``clk`` (at
x = 1052.16 um), ``scan_en`` and ``scan_out[0]`` to ``scan_out[15]``. Take
exact pin shapes from the LEF abstract.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``, and the
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join them. The supply pins are the
block's own TopMetal2 straps.

===========  ===========  ==========  ========  ===============================
Layer        Direction    Width       Pitch     Use
===========  ===========  ==========  ========  ===============================
Metal1       along rows   0.44 um     row       Cell rails
Metal5       over SRAMs   2.0 um      30 um     SRAM Metal4 stripes to TopMetal1
TopMetal1    north-south  2.2 um      75.6 um   Core straps
TopMetal2    east-west    2.2 um      75.6 um   Core straps and supply pins
===========  ===========  ==========  ========  ===============================

In the base layout there are 39 straps of each net on TopMetal2, ``VDD`` and
``VSS`` alternating 37.8 um apart, each spanning the core from x = 20.16 to
1857.12 um. Connect your grid to every strap, for example by running your
TopMetal2 straps onto them on the same tracks or by joining their west and
east ends to a ring. The base sign-off run read a static drop of 0.79 mV
(0.066%) against the specification's 3% per rail.

Port timing and clock
---------------------

The budgets below are the external delays in the block's constraints. They
count from the clock arrival at the register clock pin nearest the mean of the
block's registers. An input budget is what your launching register and wire
may take after that edge, and an output budget is what your wire, logic and
capturing setup may take before the next one. Every minimum delay is 0.0 ns.

===============================  =========  ======================  =====
Ports                            Clock      Budget                  Share
===============================  =========  ======================  =====
Events (``evt_*``)               core_clk   3.6 ns                  45%
Drains and drain status          core_clk   3.2 ns                  40%
(``drn_*``)
Response (``rsp_*``)             core_clk   4.4 ns                  55%
Scan data (``scan_in``,          core_clk   3.2 ns                  40%
``scan_out``)
Scan data                        shift_clk  8.0 ns                  20%
Events, drains and response      shift_clk  3.2 ns                  8%
``rst_n``                        both       3.2 ns in, 8.0 ns max   n/a
===============================  =========  ======================  =====

``core_clk`` has an 8.0 ns period and ``shift_clk`` 40.0 ns, both on ``clk``.
``rst_n`` is bounded to 8.0 ns from the pin without clock latency, and its
hold and removal checks are dropped. ``scan_en`` and ``scan_mode`` are held
constant in both modes and are not timed at sign-off. Every input, ``clk``
included, is timed behind sg13g2_buf_4 and every output into 20 fF, so drive
each input at least that strongly and keep each output's load at or under
20 fF, or time the boundary again with your own figures.

The clock enters at ``clk`` on the south edge, where a sg13g2_buf_16 roots a
trunk that runs north through the centre column to one branch buffer in each
band. The SRAM clocks run about 0.5 ns ahead of the register mean.

Each revision has its own insertion delay. The table gives the mean insertion
and the port skew of each, in ns, from the timing summary of its whole
sign-off run. Port skew is the largest distance of a port register's clock
from the mean.

======================  =============  =============  =============
Revision                Slow           Typical        Fast
                        mean / skew    mean / skew    mean / skew
======================  =============  =============  =============
``base``, ``eco``       2.204 / 0.225  1.425 / 0.126  0.975 / 0.070
``third``               2.207 / 0.224  1.426 / 0.125  0.976 / 0.069
``fourth``, ``fifth``   2.210 / 0.245  1.428 / 0.136  0.977 / 0.073
``compact``             2.273 / 0.150  1.462 / 0.087  0.995 / 0.066
``lp``                  2.363 / 0.245  1.541 / 0.137  1.062 / 0.106
======================  =============  =============  =============

Balance the clock of your registers that face the block to the mean insertion
of the revision you integrate, because the minimum delays of 0.0 ns assume
that they are clocked with the block's reference register, and any skew you
add comes out of the budgets or the hold margin. A top balanced to the base
has the low-power revision's reference register 0.16 ns late at the slow
corner and 0.09 ns late at the fast corner. ``make check-clocks`` reads the
mean over every register with its own extraction, slightly above the
sign-off's (second stepping 2.227 ns, low-power revision 2.387 ns at the
slow corner).

Reset and scan
--------------

In functional use ``rst_n`` is active low and may be asserted and released
at any time, because a two-stage synchronizer on ``clk`` samples it both when
it falls and when it rises. Hold it low across at least 3 rising edges of
``clk``. The whole block is in reset two edges after ``rst_n`` falls. After release each landing unit
clears its 512 counter words in 256 cycles, and ``evt_ready`` and
``drn_ready`` rise together at most 262 edges after ``rst_n`` is first sampled
high. The routing descriptors keep their contents across a reset, while the
scales and status registers are reset.

Tie ``scan_en`` and ``scan_mode`` low in functional use, as the functional
constraints assume. In test, ``scan_mode`` high bypasses the synchronizer so
that ``rst_n`` drives the register resets directly, and ``scan_en`` high
selects the scan path of every register and opens every clock gate. Sixteen
chains run from ``scan_in[c]`` to ``scan_out[c]``, each with a sg13g2_buf_4
at either end. The base layout's placement log gives 12,366 flops, 773 on
chains 0 to 13 and 772 on chains 14 and 15, and the second stepping keeps
these chains. The third stepping's 12,382 flops lie 774, 774, 773, 773, 774,
773, 782, 773, 773, 774, 774, 773, 773, 775, 772 and 772 on chains 0 to 15.
The fourth and fifth steppings' 12,466 flops lie 777, 784, 777, 775, 778,
780, 788, 784, 775, 784, 776, 778, 774, 787, 772 and 777 on chains 0 to 15.
The low-power revision's chains hold 779 or 780 flops each. Set each chain's
shift count from the revision you test. The SRAMs are on
no chain, and chain 0 starts with the synchronizer's first stage, which never
ends a chain.
Hold ``rst_n`` steady around shift edges, because its removal check is
dropped in the shift mode.

Rules for the feature and integration cores
-------------------------------------------

The cores around the block must keep the rules of the Interface page, which
are summed up here with their sections.

- A sender holds an event word until it is taken, and a drain request counts
  only at an edge where ``drn_ready`` is high (Handshakes).
- Feature cores mark each spike of timestep t with parity t mod 2, and
  integration cores wait for ``drn_pending[t mod 2]`` to fall, sampling from
  two edges after the last spike of t was accepted (Timestep protocol,
  steps 1 and 2).
- Integration cores set ``drn_half`` to t mod 2 and drain, and no spike of
  t+2 is sent and ``drn_half`` does not change until every integration core
  has its last drain data of t (Timestep protocol, steps 3 and 4).
- Configuration words go on event port 0 alone, a descriptor write being one
  DESC word and three DATA words (Event words, Configuration packets).
- Every routing entry that a spike can reach is written before the first
  spike, since reset does not clear the routing SRAMs (Descriptors).
- A write is ordered only against spikes on port 0, so send it while ports 1
  to 15 are quiet when the order matters (Configuration order).
- Take every response word, because port 0 takes no configuration word while
  one waits (Status registers).
- Repeat any descriptor or scale write in progress at a reset (Reset).

What differs between the revisions
----------------------------------

The second stepping's constraints differ from the base's in two lines of each
mode. Hold uncertainty rises from 0.04 to 0.06 ns and the transition limit
falls from 1.2 to 0.8 ns. The record "Exposure of the base to the second
stepping" found the base at +0.027 ns of hold at the fast corner under these
limits, with 14 nets over 0.8 ns at the slow corner.

The ECO leaves the clock tree, its gates and the SRAMs untouched. It upsizes
and buffers for the transition limit with a 10% margin, mends only the hold
ends that miss the new uncertainty, and reroutes only the nets it changed.
Sign-off holds it to the base's logic, pins, pin order, outline and clock
tree, with at most 3,271 cells added and resized and 2,180 moved. The ECO's
own counts against the base, from the sign-off run of the second stepping, are
38 cells added, 129 resized and 55 moved. They are on data nets only, so the
port timing and clock figures of the two revisions agree, and hold differs by
the 0.02 ns of added uncertainty (+0.073 ns in the base and +0.053 ns in the
second stepping at the fast corner).

The third stepping keeps the second stepping's constraints. Its ECO adds 173
cells (16 scan flops and 7 clock leaf buffers among them), removes 26,
resizes 70 and moves 29, so its port timing agrees with the second stepping's
within the sign-off's rounding (port skew 0.224 ns against 0.225 ns).
Software can tell it apart by ``STATE[19:16]``, which reads 1.

Each revision's sign-off figures are in its own summary, "needlefish_na
timing, base revision", "needlefish_na_eco timing, eco revision" and
"needlefish_na_third timing, third stepping revision". Each gives slack by
mode and corner, the worst paths, the pins nearest their transition and
capacitance limits, clock insertion and port skew, hold cells, IR drop and
the commit. Take a revision's figures from its own summary, since the two
were judged against different limits.

What is open
------------

Every revision passed the sign-off command's whole run. These items stay
open:

- Global routing of the base ends with 4 gcell edges at SRAM corners 5
  tracks over the adjusted capacity, with free tracks on each and no
  detailed-routing violation. Three attempts to remove it are recorded in
  "Global-route overflow at the SRAM corners". The ECOs reroute only their
  own nets on the same layout. The compact derivative ends 5 tracks over on
  5 gcell edges, also without a detailed-routing violation.
- The Liberty models cover the functional mode only, and their inputs switch
  ideally, so a top must time its own drivers and the shift mode on the
  netlist.
- The model's output checks read pessimistic against the flat block by up to
  the reference register's clock spread.
