Exposure of the base to the second stepping
============================================

The routed base database (the layout of the whole sign-off run at commit
``9800881``) was timed under the second stepping's constraints
(``eco/sdc/func.sdc`` and ``eco/sdc/shift.sdc``: 0.06 ns hold uncertainty,
``set_max_transition 0.8``) by ``scripts/eco_exposure.tcl``. Its parasitics
come from ``scripts/extract_corners.tcl``, which extracts as the sign-off
command does (the kit's rules, the technology LEF's cut resistances, then 1.12
times the nominal capacitance for the slow corner and 0.88 for the fast one).
Its slow-corner SPEF equalled the sign-off run's byte for byte apart from the
date line, and its setup slack in the functional mode at the slow corner
(+0.113 ns) equals the sign-off run's. Each mode and corner ran in a session of
its own. ``make exposure REVISION=base``, on the layout that the flow rebuilt on a
new machine for the whole run at commit ``fb0fc74``, gave the same figures.

Hold
----

=====  ======  =========  ==================  ====================
Mode   Corner  Hold WNS   Endpoints below 0   By class
=====  ======  =========  ==================  ====================
func   fast    +0.027 ns  0                   none in any class
func   slow    +0.249 ns  0                   none in any class
shift  fast    +0.027 ns  0                   none in any class
shift  slow    +0.249 ns  0                   none in any class
=====  ======  =========  ==================  ====================

The classes counted were SRAM input pins, scan paths (scan data and enable
pins), port paths and register to register. The worst end at the fast corner
(``drn_addr[47]`` into a drain address register) is the one that gives the
base +0.050 ns at 0.04 ns uncertainty, so the extra 0.02 ns leaves it
+0.027 ns.

Transitions
-----------

At the slow corner 14 nets are over 0.8 ns, in both modes, and none at the
fast corner. None is an SRAM pin net, a port net, a net of the reset or
scan-enable tree or a clock net, and none has over 17 pins.

============================  ====  =============  ================================
Class                         Nets  Worst          Drivers
============================  ====  =============  ================================
Weak driver, short wire       10    1.016 ns       single-strength gates, 1 to 3 loads
Long wire (over 300 um)       3     0.845 ns       a scan flop, nor2_2, inv_1
Long wire across an SRAM      1     0.837 ns       a scan flop
============================  ====  =============  ================================

Six of the 14 nets are in landing unit 5. The worst is
``g_landing[5].u_landing._06874_`` (``sg13g2_a21oi_1``, three loads,
1.016 ns). Every driver has at least 474 free placement sites (fill counted as
free) within 20 um, so upsizing or a buffer fits beside it. With 0.70 ns as
the limit, as a margin of 12.5% would give, the count is 103 nets (66 weak
drivers, 19 long wires, 17 long wires across SRAMs, 1 other).

The cause in the base is that its repair aims at the 1.2 ns limit without a
margin, so single-strength gates with wires of a few hundred microns are left
between 0.8 and 1.0 ns.

ECO plan
--------

================  ==================================  ========================
Class             Fix                                 Expected cells
================  ==================================  ========================
Weak drivers      upsize in the same footprint        10 resized
Long wires        buffer near the loads, or upsize    4 to 20 added
Hold              none needed at 0.06 ns              0
================  ==================================  ========================

The budgets are 3% of the base's 109,036 placed instances for cells added and
resized together (3,271) and 2% for cells moved (2,180). The plan expects
about 35 cells added and resized and no base cell moved, since new and
resized cells are legalized with every untouched base cell locked. The hold
cells stay at the base's 0.495% of the cell area. The ECO's results are in
``eco.rst``.
