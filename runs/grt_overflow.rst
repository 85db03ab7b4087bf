Global-route overflow at the SRAM corners
==========================================

The base layout's global route ends with 4 gcell edges 5 tracks over the
adjusted capacity, with free tracks on every one of them, and detailed routing
ends with no violation. Three changes were tried at global route, each in a
copy of the flow with the same netlist and 8 threads. None removed the
overflow, so the base layout stays as it was signed off and the row
``global_route_overflow`` stays in ``signoff/pending``.

Where it is
-----------

The congestion report of the base (``congestion.rpt`` of the global-route
step) puts all four edges in gcells that an SRAM edge cuts::

    Horizontal congestion  capacity:21 usage:22  (921.6, 1526.4) - (928.8, 1533.6)
    Horizontal congestion  capacity:17 usage:18  (136.8, 1526.4) - (144.0, 1533.6)
    Horizontal congestion  capacity:18 usage:17  (921.6, 2455.2) - (928.8, 2462.4)
    Vertical congestion    capacity:7  usage:8   (1166.4, 1987.2) - (1173.6, 1994.4)

The router counts the third edge as one track over although its summed
usage (17) is under its capacity (18), and its total is 5 tracks over on the
4 edges (``Max H / Max V / Total Congestion  2 / 1 / 5`` in the global-route
log). These are the south-east and south-west corners of routing SRAM 2, the
north-east corner of routing SRAM 3 and the south-west corner of counter SRAM
5. Each of these gcells lies inside the hard keep-out round its SRAM, so no
cell pin uses it: the demand is wires that turn round the SRAM corner, and the
capacity is cut by the part of the gcell that the SRAM covers (Metal2 to
Metal4 are blocked over it). The layout picture of the first corner shows the
horizontal wires of the channel below SRAM 2 running along its south edge and
turning north beside its east edge.

Attempts
--------

==============================================  ===========  ===========  ==========================================
Change                                          Edges over   Tracks over  Outcome
==============================================  ===========  ===========  ==========================================
Base, as signed off                             4            5            detailed route clean
1. SRAM edges on the 7.2 um gcell grid          3            3            centre column 237.6 um, under its 240 um
                                                                          floor: floorplan check fails
2. As 1, counter SRAMs back at the core edge    4            4            overflow moves to other SRAM corners
3. Pin-access reserve only outside keep-outs    65           133          worse: the reserve moved onto the edges
                                                                          of the open areas at the channel mouths
==============================================  ===========  ===========  ==========================================

1. Snapping each SRAM's south edge and the routing SRAMs' east edge to the
   gcell grid removes the partly covered gcells on those sides. The overflow
   left the east side but moved to the west strip beside routing SRAM 2
   (gcells at x 136.8 um), and the snap to the grid took the centre column
   under the 240 um that the floorplan derivation keeps for the crossbar.
2. Leaving the counter SRAMs flush with the core edge keeps the centre column
   at 242.4 um, and the overflow moved to the corners of routing SRAMs 2 and 3
   (4 edges, 4 tracks).
3. The global router's Metal2 and Metal3 reserve is for pin access, and the
   hard keep-outs hold no cells. Setting the reserve on the open areas alone
   (10 rectangles found from the hard blockages) instead of the whole layer
   raised the count to 65 edges: the region reserve also fell on the gcells
   that straddle the keep-out edges at the landing-channel mouths, where the
   channel traffic enters.

What stays open
---------------

Each attempt moved the overflow between SRAM corners without removing it. The
corners are where the wires of a channel must turn round an SRAM strip, and
one or two tracks too many on a few edges is what the global router leaves
after its congestion rounds stop gaining. Detailed routing finishes these
edges with no violation in every run, and sign-off's routing check passes. The
row in ``signoff/pending`` gives the base figure (4 edges, 5 tracks) and this
record. No congestion picture after a fix exists, since no change was kept.
