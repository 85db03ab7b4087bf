Queue depth from trial synthesis
================================

The combining queue depth ``QUEUE_ENTRIES`` moves the block's size more than
any other parameter. The first synthesis at the planned 32 entries gave
221,760 cells and 2.905 mm2 of standard cells, over the limit of 200,000 cells,
and its outline at 62% utilization would need a die of 8.38 mm2, over the
7 mm2 ceiling. Each entry costs about 700 cells, because it holds 49
flip-flops, four 9-bit address compares, a 4:1 input select and two 18-bit
adders.

Synthesis at the slow corner, with every register kept (runs of the trial
netlist, before the landing unit's last edits for the 32 and 16 rows):

=============  =======  ============  ==============  ====================
QUEUE_ENTRIES  Cells    Cells (mm2)   After scan      Placed instances
=============  =======  ============  ==============  ====================
32             221,760  2.905         not placed      not placed
16             125,153  1.776         1.990           142,684
10             93,659   1.362         1.542           106,632
=============  =======  ============  ==============  ====================

The floorplan needs at least 1.5 mm2 of cells after scan insertion, so that
the west strip and the centre column keep 350 um together beside the two SRAM
columns (1471 um). Ten entries is the smallest depth inside that window, and it
comes nearest the planned 100,000 placed instances. Nine entries would give
about 1.47 mm2. The landing-unit testbench runs at 8, 32 and 48 entries, and
the block's testbench at 10.

At 10 entries the outline derives as a core of 1836.96 x 2940.84 um and a die
of 1877.28 x 3003.65 um (5.639 mm2) at 61.97% utilization, which is frozen in
the flow settings.

Area by unit at 10 entries, without SRAMs:

==================  =======  ==========
Unit                Cells    Area (um2)
==================  =======  ==========
8 landing units     85,248   1,204,169
4 route lookups     4,437    88,301
   and expanders
16 ingress buffers  1,422    34,439
Bank switch         1,316    16,623
Configuration port  596      13,855
Other               640      4,509
==================  =======  ==========
