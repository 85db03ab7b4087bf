Power
=====

Power is the sign-off command's figure: the final netlist with its
parasitics, the activity of a gate-level run of the whole
``+test=workload +seed=1`` run at 8.0 ns, typical corner, no window. The
breakdowns below are ``scripts/power_breakdown.py`` on the per-instance table
that the power check writes (``power/instances.tsv`` in the run's folder),
with the activity file beside it for the SRAM enables and the clock tree.

Base and fifth stepping
-----------------------

Runs: the fifth stepping's whole sign-off run of the ``make signoff`` of
release 1.3 (fresh clone at commit ``28cd9cb``, figure 39.604 mW), and the
base's power check alone (``signoff run signoff/needlefish_na.toml --only
power`` on the base's final layout as rebuilt by that same run, figure
38.247 mW, equal to its whole run). The gate-level workload took 9,601 cycles
in the fifth stepping's run and 9,597 in the base's.

By the sign-off command's classes (mW):

=====================  =======  =============
Class                  Base     Fifth stepping
=====================  =======  =============
Total                  38.247   39.604
Macros                 15.114   15.102
Clock network          9.587    10.416
Sequential             11.483   12.017
Combinational          2.063    2.069
Internal               31.684   32.624
Switching              6.539    6.955
Leakage                0.025    0.025
=====================  =======  =============

By unit and kind of cell, fifth stepping (mW, instances in parentheses). The
tree's buffers are counted apart from the units that they clock.

==================  ===============  ===============  ============  ============  ===============  ======
Unit                SRAM             Flops            Clock gates   Tree buffers  Logic            Total
==================  ===============  ===============  ============  ============  ===============  ======
Landing units       15.054 (8)       9.239 (10,360)   0.527 (240)                 0.402 (71,772)   25.222
Clock tree                                                          8.949 (2,620)                  8.949
Top level                            0.019 (4)                                    1.640 (15,748)   1.660
Expanders, lookups  0.048 (4)        0.889 (1,164)    0.153 (68)                  0.065 (3,883)    1.154
Spare cells                          0.453 (84)                                   0.625 (2,154)    1.078
Ingress buffers                      0.940 (534)      0.062 (32)                  0.008 (824)      1.010
Configuration port                   0.436 (210)      0.020 (9)                   0.009 (356)      0.465
Bank switch                          0.029 (108)      0.016 (8)                   0.008 (1,173)    0.054
Reset synchronizer                   0.012 (2)                                                     0.012
==================  ===============  ===============  ============  ============  ===============  ======

The base differs only where the fifth stepping adds to it: no spare cells,
8 fewer flops in the configuration port, and 9.201 mW in the landing units'
flops. The clock tree's 2,620 buffers are the same.

Flops split by what their clock does. A flop on the free-running clock draws
about 5.3 uW, one behind a gate that opens in about a third of the cycles
about 1.9 uW, and one behind a closed gate nothing:

===================  ================  ================
Own power            Base              Fifth stepping
===================  ================  ================
Over 4 uW            3.496 mW (682)    4.035 mW (782)
1 to 4 uW            7.350 mW (3,776)  7.336 mW (3,766)
Under 1 uW           0.636 mW (7,908)  0.646 mW (7,918)
===================  ================  ================

Of the fifth stepping's 782 flops over 4 uW, 451 are in the landing units
(2.370 mW). 408 of these are on the free-running clock (2.144 mW): the
queues' valid bits and ring pointers, the lane skids' counts and ready
registers, and the pipelines' valid bits. The other 43 are gated address and
entry registers that load in most cycles. The 3,766 flops at 1 to
4 uW are mostly the landing units' data registers: the combine stage's
group registers (1,152 flops, 2.84 mW with their address and count, clocked
whenever any lane pops), the read, write and bypass registers (about 1,600
flops, 3.2 mW, clocked with each SRAM access) and the lane skids' entries.

The tree's buffers, split by the share of clock edges at their output (the
same in both, to within 0.13 mW):

=================  ===============  ===============
Edges seen         Base             Fifth stepping
=================  ===============  ===============
Every edge         5.600 mW (329)   5.731 mW (329)
0.3 to 0.95        3.136 mW (618)   3.144 mW (618)
Under 0.3          0.073 mW (1,673) 0.074 mW (1,673)
=================  ===============  ===============

The 329 buffers that see every edge reach about 1,235 sinks: the 782
free-running flops, 357 clock gates, 12 SRAMs and, in the fifth stepping, the
84 spare flops on leaves of their own. The 618 at 0.3 to 0.95 are the subtrees
of the landing pipelines' gates, which open with each SRAM access.

Counter SRAM accesses
---------------------

The enables' duty over the whole run gives the accesses of each counter
SRAM, the same in both revisions to within one access: 3,897 to 3,940 reads
on port A, 256 clear writes on port A and 4,157 to 4,200 writes on port B
(the clear, the operations and the drains). The SRAM's Liberty view gives
36.01 pJ a read and 42.32 pJ a write at the typical corner, and nothing for
a clock edge with the memory disabled.

The sign-off figure for these macros is 15.05 mW, while the accesses at
those energies come to 34.26 mW (4.26 to 4.30 mW a macro). The difference is
in how the figure is made: the Liberty view gives the clock pin's energy for
each state of MEN, WEN and REN, and the power check weighs each state by the
product of the pins' separate duties, as if the pins were independent. In
this design ``B_MEN`` and ``B_WEN`` are one signal at 0.436, so a write is
weighed at 0.436 x 0.436 = 0.19 instead of 0.436, and a read at
0.436 x 0.973 x 0.409 = 0.17 instead of 0.409. Summed over the states with
the pins' duties, this gives 1.85 to 1.89 mW a macro, against the figure's
1.86 to 1.90 mW. The figure is the one that the budget is judged by. Note
that it falls as the square of an access count, where the accesses' energy
falls in proportion.

A probe of the twice-patched RTL in the simulator on the same run counted,
in each unit, the reads whose word had a write in flight (0 in seven units,
1 in one), the writes that left their word unchanged (15 to 83, all of them
drains of words that held zero) and the cycles in which the unit held or
received any work (4,548 to 4,599 of 9,586 after reset). The probe was a
scratch copy and is not part of the project.

Low-power revision
------------------

Run: the low-power revision's whole sign-off run with ``--record`` (inputs of
commit ``72527da``, on the final DEF of run F in ``runs/lp.rst``, SHA-256
``011d93afa8c6cfdc...``), figure 33.400 mW against the budget of 35.0 mW. The
power check alone on the same DEF, run earlier, gave the same table to the
last digit. The gate-level workload took 9,601 cycles, and the counter SRAMs'
accesses are the fifth stepping's to the access.

=====================  =======  ===============  ==================
Class (mW)             Base     Fifth stepping   Low-power revision
=====================  =======  ===============  ==================
Total                  38.247   39.604           33.400
Macros                 15.114   15.102           15.103
Clock network          9.587    10.416           7.741
Sequential             11.483   12.017           8.265
Combinational          2.063    2.069            2.291
Internal               31.684   32.624           27.454
Switching              6.539    6.955            5.920
Leakage                0.025    0.025            0.026
=====================  =======  ===============  ==================

By unit and kind of cell against the fifth stepping (mW):

===================================  ===============  ==================  ========
Part                                 Fifth stepping   Low-power revision  Change
===================================  ===============  ==================  ========
Landing units' flops                 9.239            5.941               -3.298
  of these, the combine stage's      3.046            0.769               -2.278
  group registers (1,568)
  of these, over 4 uW (free-running  2.370 (451)      0.251 (50)          -2.120
  and always-loaded)
Landing units' clock gates           0.527 (240)      0.349 (272)         -0.178
Clock tree's buffers                 8.949            6.999               -1.950
  seeing every edge                  5.731 (329)      2.988 (163)         -2.743
  seeing 0.3 to 0.95 of the edges    3.144 (618)      3.953 (672)         +0.809
Spare cells                          1.078            0.130               -0.948
Other flops                          2.325            2.323               -0.002
Logic (repair, hold and port cells)  2.134            2.290               +0.156
Counter and routing SRAMs            15.102           15.103              0
===================================  ===============  ==================  ========

The landing units' subtrees now run behind their unit gates, which open in
47.8% of the cycles, so their buffers moved from the every-edge group into
the gated one. The tree's buffers are counted by name in this table (2,764 in
the low-power revision, with the SRAM branches' cells); the tree census of
``runs/lp.rst`` counts 2,529 buffers of the tree proper.

Each saving's measured effect beside its estimate. The four savings share
the landing units' flops and the tree, so their split is approximate:

====  =============================  ========  ===========================================
No.   Saving                         Estimate  Measured
====  =============================  ========  ===========================================
P1    Per-lane combine-stage gates   2.4 mW    2.28 mW in the group registers; their
                                               subtrees' share of the tree comes on top
P2    Landing-unit gates             2.0 mW    2.12 mW in the landing units' busiest
                                               flops and 0.18 mW in their gates' clock pins
P3    Spare gates held closed        0.6 mW    0.95 mW (1.078 to 0.130 mW)
P4    Tree built for power           0.35 mW   With P1 and P2's share of the tree, 1.95 mW
                                               in all (every-edge buffers 329 to 163)
All                                  5.4 mW    6.20 mW (39.604 to 33.400 mW)
====  =============================  ========  ===========================================

Repair, hold and port cells rose by 0.16 mW, which the estimates did not
count. Counted access by access, as in the fifth stepping, the counter SRAMs
draw 34.26 mW, so the revision would draw about 52.6 mW on the workload
against the fifth stepping's 58.8 mW: the savings are the same 6.2 mW, and the
budget is met on the sign-off figure only.
