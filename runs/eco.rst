Second stepping ECO
===================

The ECO (``make eco``, script ``eco/eco.tcl``) starts from the routed base
database and times it under ``eco/sdc/func.sdc`` and ``eco/sdc/shift.sdc``
on its own extraction at the sign-off's RC corners. Three runs decided its
settings. Each ran on 8 threads from the same routed base, and each later one
changed one setting for a cause read in the run before.

Runs
----

==============================  =====  =======  =====  =========  ============  ===========  ==========
Run                             Added  Resized  Moved  Nets       Worst slew    Setup (ns)   Hold (ns)
                                                       rerouted   (slow, ns)    func slow    fast
==============================  =====  =======  =====  =========  ============  ===========  ==========
1. Hold margin +0.02 ns         151+   n/a      n/a    n/a        n/a           n/a          n/a
2. Slew margin 5%               20     11       0      85         0.792         +0.113       +0.030
3. Slew margin 10% (final)      39     21       2      160        0.751         +0.113       +0.030
==============================  =====  =======  =====  =========  ============  ===========  ==========

The budgets are 3,271 cells added and resized together and 2,180 moved (3%
and 2% of the base's 109,036 placed instances). Figures of runs 2 and 3 are
from the sign-off command on the ECO
configuration (run 2 with ``--only frozen,slack,electrical,routing``, run 3
from the whole run). Run 1 was judged on the ECO's own log and not taken to
sign-off.

1. With a hold margin of +0.02 ns the router's hold repair inserted 151 hold
   buffers. The base has no end under the 0.06 ns
   uncertainty at sign-off (see "Exposure of the base to the second
   stepping"), so these buffers mended ends that sign-off does not see as
   failing: the router's hold repair pads narrow ends for coupling, which
   sign-off does not count. The hold margin was set to -0.001 ns, so that
   only ends that miss the uncertainty itself are mended.
2. With 5% of the 0.8 ns limit kept as margin, transition repair resized 11
   drivers and added 20 buffers, and no base cell moved. Sign-off passed the
   frozen, slack, electrical and routing groups, but the worst transition was
   0.7917 ns at the slow corner, 8 ps from the limit, which leaves the new
   wires no room. The margin was raised to 10%.
3. With 10% kept, the repair found 57 slew violations against its aim, resized 23
   drivers and inserted 39 buffers (``RSZ-0034``, ``RSZ-0039``,
   ``RSZ-0038`` in the ECO log). Hold and setup repair found nothing to mend.
   Legalization with every untouched base cell locked moved 2 of the resized
   cells (``g_ingress[11].u_ingress._080_`` by 0.48 um and
   ``g_landing[1].u_landing._13739_`` by 7.2 um and one row). The
   incremental route ended with 0 violations after three passes (31, 2, 0),
   and 127 of the 437,022 base fill cells were left out under changed cells.

Violations by class
-------------------

Before is the record "Exposure of the base to the second stepping". After is
``make exposure REVISION=eco`` on the ECO layout of run 3, which times it with
OpenROAD and OpenRCX at the sign-off's corners in both modes, and the worst
transition is the sign-off's. No net is over 0.8 ns at any corner in either
mode, and no hold end is under the 0.06 ns uncertainty.

============================  ========  ========================
Class                         Before    After (run 3)
============================  ========  ========================
Hold ends under 0.06 ns       0         0
Weak driver, short wire       10        0
Long wire (over 300 um)       3         0
Long wire across an SRAM      1         0
Worst transition (slow)       1.016 ns  0.751
============================  ========  ========================

What failed or stayed unchecked
-------------------------------

- Run 1 was not taken to sign-off, so its moved and rerouted counts and its
  slack were not recorded.
- The sign-off command counts 160 rerouted nets in run 3. The ECO script
  marks no net list of its own, so this count was not compared with the
  nets that the script touched.
- The ECO's own timing, the router's extraction, reads setup 0.089 ns and
  hold 0.023 ns worse than the sign-off on the ECO layout (see "Flow timing
  against sign-off timing"), so its repair aims have margin that sign-off does
  not need.
- The shift mode's slow-corner setup reads +0.391 ns in OpenROAD's timing of
  both the base and the ECO layout (``make exposure``) and +0.439 ns in both
  sign-off runs. The ECO did not cause it, and the difference was not traced.
  Both figures are positive.
