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

``make check-reset-paths`` (``scripts/check_reset_paths.tcl``) times them:
from the second stage, through any clear or preset pin, to every SRAM input
pin and every output port, in the functional mode at the slow and fast
corners, with the revision's own functional constraints (5% OCV, 0.24 ns
setup uncertainty) and the sign-off's RC scaling (1.12 and 0.88 of the kit's
nominal capacitance). It fails on a negative slack, on a group that no path
reaches and on a corner that returns no readable verdict.
``check-reset-paths-self`` cuts the period to 5.0 ns on the same layout and
must see it fail; on the base it failed with -2.74 ns into the SRAM pins and
-2.59 ns into the ports. The target runs on the base by default; another
revision's final layout is checked with that revision's ``CHECK_RESULTS``,
``CHECKS_DIR`` and ``RESET_SDC`` (``eco/sdc/func.sdc`` for the second to
fifth steppings, ``flow/compact/sdc/func.sdc`` for the compact derivative and
the low-power revision).

Every released layout fails it at the slow corner, so CI and ``make
signoff`` do not run it yet, and the interface's statement that no SRAM
access is cut off at reset assertion does not hold for the current layouts
at that corner.

Figures
-------

Worst setup slack at the slow corner on the final layouts of commit
``51cea9d`` (the released layouts). The fast corner passes with at least
1.8 ns into the ports and 4.4 ns into the SRAM pins, and hold passes at both
corners with at least 0.89 ns.

=========================  ============  ============
Revision                   SRAM pins     Ports
=========================  ============  ============
Base                       -0.561        -0.505
Second stepping            -0.561        -0.505
Compact derivative         -0.552        -0.604
Third stepping             -0.569        -0.510
Fourth stepping            -0.603        -0.614
Fifth stepping             -0.603        -0.621
Low-power revision         +0.778        -0.185
=========================  ============  ============

Cause
-----

The worst path of the base into an SRAM pin:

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
``rsp_data``) were sized for a launch at the clock, with inverters of drive 1
on loads of 80 fF. Their delay grows fast with load: one address path read
+0.45 ns at nominal capacitance and -0.07 ns at 1.12 times it.

Repair runs
-----------

The repair times these paths in the flow's routed repair and in the second
to fourth steppings' ECO repairs: a flow script enables the clear arcs,
holds ``scan_mode`` low and leaves the clear paths into flop data pins out
of the repair (such a flop is held by its clear, or has no reset and holds
nothing read before it is written again), and the routed repair asks a
margin of the clear paths with the router's ``set_path_margin``. Runs on the
base, judged by the check at the slow corner:

============================================  ============  ============  =============================
Repair setting                                SRAM (ns)     Ports (ns)    Cells changed
============================================  ============  ============  =============================
Clear arcs in the global-route repair         n/a           n/a           stopped: 3,065 ends,
                                                                          8,388 buffers
Routed repair, no extra margin                -0.433        +0.113        91 resized
Routed repair, 0.5 ns on all clear paths      +0.587        +0.567        1,991 buffers, 1,132 resized
Routed repair, 0.25 ns on all                 -0.231        +0.342        223 resized
0.5 ns SRAM, 0.25 ns ports                    -0.068        +0.317        144 resized
0.7 ns SRAM, 0.3 ns ports, exact extraction   +0.257        +0.409        175 resized, 4 buffers
============================================  ============  ============  =============================

The global-route attempt held no exception, so the clear paths into the queue
entries' data flops (up to -1.8 ns) took the repair, and it was stopped.

With the last setting all seven layouts were built again from their global
route, and the check passed on each (slow corner, SRAM pins and ports): base
+0.257 and +0.409 ns, second stepping +0.275 and +0.409, compact derivative
+0.745 and +0.464, third stepping +0.259 and +0.391, fourth and fifth
+0.200 and +0.278, low-power revision +0.903 and +0.315. The sign-off
command's whole run passed on all seven (setup at the slow corner from
+0.019 ns in the low-power revision to +0.258 ns in the compact derivative).
The project's routed-layout gate then failed twice on the flow's own report at
the slow corner: the low-power revision at -0.001 ns, on a routing SRAM
address behind a hold delay cell that the repair added while it chased its
0.3 ns setup aim plus the reset margins, and the third stepping at -0.004 ns.
A low-power run without the extra reset margins read +0.225 ns in the flow
report, passed the gate and the check (+0.960 and +0.406 ns), and the third
stepping's miss was not yet mended. These layouts are therefore not released:
the repair, its scripts and the layouts stay outside the main line until the
third stepping's ECO, and the fourth and fifth steppings built on it, pass
every gate and are signed off again.

What is not checked
-------------------

- The clear paths into flop data pins are not judged. The check notes the
  worst, -1.9 ns at the slow corner in the base, into a queue entry's data
  flop. That these values are never used rests on reasoning, not on a test.
- The clear paths into clock-gate enables are neither judged nor noted.
- The check uses the kit's nominal extraction rules scaled as the sign-off
  scales them, not the sign-off's own extraction.
