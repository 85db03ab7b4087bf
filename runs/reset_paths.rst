Reset assertion paths
=====================

At reset assertion the synchronizer's second stage falls at edge E+1 and
clears every register through the reset tree. The registers that it clears
then move the SRAM enables and addresses and the output ports, and these must
settle before E+2, or an SRAM access at E+2 can be cut short and a port can
show a glitch at the edge where the interface promises it low. The timer
stops at a register's clear pin unless its clear arcs are enabled
(``sta_preset_clear_arcs_enabled``), and no constraint, flow script or check
enabled them, so these paths had never been timed.

``make check-reset-paths`` (``scripts/check_reset_paths.tcl``) times them
now: from the second stage, through any clear or preset pin, to every SRAM
input pin and every output port, in the functional mode at the slow and fast
corners, with the revision's own functional constraints (5% OCV, 0.24 ns
setup uncertainty) and the sign-off's RC scaling (1.12 and 0.88 of the
kit's nominal capacitance). It fails on a negative slack, on a group that no
path reaches and on a corner that returns no readable verdict.
``check-reset-paths-self`` cuts the period to 5.0 ns and must see it fail.

Cause
-----

On the layouts of commit ``51cea9d`` every revision failed at the slow
corner. The worst path of the base into an SRAM pin:

.. code-block:: text

   2.203   u_reset_sync.stage2$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   2.940   u_reset_sync._01_/X (sg13g2_mux2_2)          scan bypass
   4.275   clkbuf_leaf_108__0447_/X (sg13g2_buf_16)     8 levels of reset tree
   4.520   g_landing[7].u_landing.u_queue.used[3]$_DFF_PN0_/Q
   9.910   g_landing[7].u_landing.u_sram.u_macro/A_ADDR[8]
   9.799   data required time

The reset tree reaches the clear pins about 2.1 ns after the clock, and the
cones of the cleared registers (the queue's occupancy into the counter
SRAMs' address select, the response register into ``rsp_valid`` and
``rsp_data``) had been sized for a launch at the clock, with inverters of
drive 1 on loads of 80 fF. Their delay grows fast with load: one address path
read +0.45 ns at nominal capacitance and -0.07 ns at 1.12 times it.

Fix
---

The routed repair of the flow (``tools/post_route.tcl``) and the hold and
setup repairs of the second, third and fourth steppings' ECOs now source
``flow/scripts/reset_paths.tcl``, which enables the clear arcs, holds
``scan_mode`` low and leaves the clear paths into flop data pins out of the
repair. Those paths end at a flop that either is held by its clear from E+1
until the reset ends or has no reset and holds nothing that is read before it
is written again after the reset. Repaired, they would have taken thousands
of buffers (the first attempt below). The exception lives only in the
repairing session and is taken out before anything is timed or written. The
routed repair asks 0.7 ns more of the clear paths into SRAM pins and 0.3 ns
more of those into ports, and extracts every net exactly. The fifth stepping
changes metal only and inherits the fourth stepping's cells.

Attempts on the base, judged by the check at the slow corner (SRAM pins,
output ports):

============================================  ============  ============  =========================
Repair setting                                SRAM (ns)     Ports (ns)    Cells changed
============================================  ============  ============  =========================
Before (commit ``51cea9d``)                   -0.561        -0.505        n/a
Clear arcs in the global-route repair         n/a           n/a           stopped: 3,065 ends,
                                                                          8,388 buffers
Routed repair, no extra margin                -0.433        +0.113        91 resized
Routed repair, 0.5 ns on all clear paths      +0.587        +0.567        1,991 buffers, 1,132 resized
Routed repair, 0.25 ns on all                 -0.231        +0.342        223 resized
0.5 ns SRAM, 0.25 ns ports                    -0.068        +0.317        144 resized
0.7 ns SRAM, 0.3 ns ports, exact extraction   +0.257        +0.409        175 resized, 4 buffers
============================================  ============  ============  =========================

The global-route attempt held no exception, so the clear paths into the queue
entries' data flops (up to -1.8 ns) took the repair, and it was stopped. The
cell counts are the router's; each routed attempt also padded 32 hold ends.

Results
-------

Worst setup slack of ``make check-reset-paths`` at the slow corner, before
(layouts of commit ``51cea9d``) and after. The base, second stepping, compact
derivative and low-power layouts after are those that commit ``c25fece``
builds, the third, fourth and fifth steppings' those of commit ``ccadb5d``.
The fast corner passes with at least 2.004 ns into the ports and 4.758 ns
into the SRAM pins in every revision, and hold with at least 0.880 ns.

=========================  ============  ============  ============  ============
Revision                   SRAM before   SRAM after    Ports before  Ports after
=========================  ============  ============  ============  ============
Base                       -0.561        +0.257        -0.505        +0.409
Second stepping            -0.561        +0.275        -0.505        +0.409
Compact derivative         -0.552        +0.745        -0.604        +0.464
Third stepping             -0.569        +0.259        -0.510        +0.408
Fourth stepping            -0.603        +0.204        -0.614        +0.295
Fifth stepping             -0.603        +0.204        -0.621        +0.295
Low-power revision         +0.778        +0.960        -0.185        +0.406
=========================  ============  ============  ============  ============

The compact derivative and the low-power revision repair with a setup aim of
0.3 ns (``ROUTED_SETUP_MARGIN``). The derivative adds the path margins to it,
and its repair spent 1,073 buffers and 2,223 resized cells in its second
round. The low-power revision asks no extra margin of these paths: with
the base's 0.7 and 0.3 ns on top of its aim, its repair stopped after one
round short of the aim and left the flow's own report at -0.001 ns on a
routing SRAM's address, and with its aim alone the paths meet as above.

The third stepping's ECO first aimed its setup repair 20 ps past zero, as
the second stepping's does. On the repaired base it left a queue entry's path
(``drain_valid`` into ``g_entry[4].even[17]`` of landing unit 1) at +0.020 ns
by its own estimate, and the routed wires of the nets it changed took 24 ps
off that, so the flow's report and the routed-layout gate read -0.004 ns.
It now aims 50 ps past zero. The flow reports at the slow corner then read
+0.068 ns (third) and +0.058 ns (fourth and fifth), and every routed-layout
gate passes.

What is not checked
-------------------

- The clear paths into flop data pins are not timed. A flop with a clear is
  held by it from E+1 until the reset ends, which the cell's asynchronous
  clear guarantees. For the 717 registers without a reset, ``make xreset``
  fills every one with X, and then with random bits, at E+2 of a reset in
  seven kinds of traffic and checks the outputs, status registers and
  drained counts after release (``tests/xcheck/README.rst``, 200 checks
  passed at commit ``354b429``). The check notes the worst of these paths,
  -1.835 ns at the slow corner in the base, into a queue entry's data flop.
  The bench fills once at E+2. It now also resets during scale writes, a
  walk of 120 descriptors and drains with ``drn_half`` toggling (491 checks
  passed at commit ``50c03f9``).
- The clear paths into clock-gate enables are in the repair without extra
  margin, and the check notes them without judging them. At the slow corner
  on the layouts above (commit ``215ec12``, the check's own parasitics):

  ==================  ==============  ===========================
  Revision            Worst (ns)      Enables below zero
  ==================  ==============  ===========================
  Base                -0.256          19 of 357
  Second stepping     +0.031          0
  Compact derivative  +0.070          0
  Third stepping      -0.005          1 (a bank-switch arbiter)
  Fourth, fifth       +0.024          0
  Low-power revision  +0.086          0 of 459
  ==================  ==============  ===========================

  The base's 19 are eight queue entries, four bank-switch arbiters, four
  bank-switch entries and three lane skid entries. A late enable can clock
  the gated registers once more in the cycle of E+2. The arbiters' priority
  is cleared from E+1, and the entries hold no reset and sit behind valid
  bits that the reset clears, so ``make xreset`` fills them. The fast corner
  meets with at least 4.550 ns, and hold with at least 0.669 ns.
- The check uses the kit's nominal extraction rules scaled as the sign-off
  scales them, not the sign-off's own extraction.
