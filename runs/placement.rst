Placement on the band floorplan
===============================

The first placements were made on the 16-entry trial netlist, and the last on
the 10-entry netlist. Timing is the slow corner with scan flops, clock gates,
5% OCV and 0.24 ns of setup uncertainty, before the clock tree.

============================  ========  ========  =====================================
Run                           WNS (ns)  TNS (ns)  Worst path
============================  ========  ========  =====================================
16 entries, stock placement   -1.84     -853      landing queue drain select into the
                                                  18-bit entry sums, 38 stages
16 entries, timing-driven     -0.85 to  -22 to    chain walk, routing SRAM ``A_DOUT``
                              -1.26     -35       through the next-pointer mux to
                                                  ``A_ADDR``
16 entries, lookup region     -0.15     -1.2      reset recovery
16 entries, final             0.000     0         none
10 entries, first             -0.300    -3.14     centre column at 239.8 um
10 entries, centre at 245 um  -0.031    -0.051    lookup ``waiting_valid``
============================  ========  ========  =====================================

The chain walk runs from the routing SRAM's outputs (6.8 ns of access time at
the slow corner) through the next-pointer mux to its own address pins. With
the lookup's cells spread by the placer, about 1 mm of wire each way took the
rest of the cycle. A placement region now holds each lookup's cells along its
SRAM's pin edge, which took the path from -0.85 ns to met. The plan's 1 ns of
slack on this path is about 0.4 ns in practice, so the next-pointer mux must
stay one gate deep.

At 10 entries the first outline left the centre column 0.5 um under its
240 um floor, once the landing column was snapped to the site grid. The
column split now aims at 245 um. Placed in shift mode the worst path is -0.877
ns, from ``rst_n`` through the scan-mode reset bypass into about 12,000 reset
pins, which the placer buffered as one long chain. That is taken up with the
clock tree.

Placed density by region at 10 entries, cells over free area:

==============  ======  ======  ======  ======
Region          Band 0  Band 1  Band 2  Band 3
==============  ======  ======  ======  ======
West strip      30.5%   54.8%   57.2%   30.5%
Routing column  48.8%   52.8%   51.6%   44.5%
Centre column   51.6%   57.5%   51.0%   61.5%
Channel         51.3%   54.0%   56.3%   42.2%
==============  ======  ======  ======  ======

Every region is under the 65% that the plan allows before repair. Fast-corner
hold is -0.284 ns before the tree, which hold repair takes up later.
