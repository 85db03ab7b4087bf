Flow timing against sign-off timing
===================================

On the signed-off base layout the flow's final report gave +0.262 ns of setup
and +0.059 ns of hold, and the sign-off +0.113 ns and +0.050 ns. The flow timed
at nominal RC, the sign-off at maximum RC for setup and minimum RC for hold,
from its own extraction. An ECO judged by the flow would then miss what the
sign-off sees, so the flow's post-route report (``flow/scripts/report_layout.tcl``)
and the ECO script now time on extracted parasitics at the sign-off's
corners:

- the cuts get the technology LEF's resistances, which the extraction rules
  leave out;
- the nominal extraction's capacitance is scaled by 1.12 at the slow corner
  and 0.88 at the fast corner, by rewriting the SPEF's ``*C_UNIT``;
- each mode and corner is timed in a session of its own, as sign-off does.

Remaining gap
-------------

Base layout, flow report of ``make layout-report`` against the sign-off's
whole run at commit ``fb0fc74`` (see "needlefish_na timing, base revision").
Hold is at the base's 0.04 ns uncertainty.

=====  ======  =====  ==========  ==========  ======================
Mode   Corner  Check  Flow (ns)   Sign-off    Flow minus sign-off
=====  ======  =====  ==========  ==========  ======================
func   slow    setup  +0.034      +0.113      -0.079
func   slow    hold   +0.226      +0.228      -0.002
func   fast    setup  +2.500      +2.593      -0.093
func   fast    hold   +0.027      +0.050      -0.023
shift  slow    setup  +0.438      +0.439      -0.001
shift  slow    hold   +0.226      +0.228      -0.002
shift  fast    setup  +2.889      +2.865      +0.024
shift  fast    hold   +0.027      +0.050      -0.023
=====  ======  =====  ==========  ==========  ======================

Before the change the flow read setup 0.149 ns better than the sign-off. It
now reads worse at every corner that binds, by 0.079 ns of setup at the slow
corner and 0.023 ns of hold at the fast corner. The shift mode's slow setup
figure is a recovery check from ``rst_n``, whose path is mostly cells, and
agrees within 1 ps. The fast-corner shift setup is the only figure that reads
better in the flow, by 0.024 ns, on a path with 2.9 ns to spare.

The rest of the gap lies in the router's own extraction and timer, which the
flow report and the ECO use. OpenROAD with OpenRCX on the same layout, with
the same cut resistances and scale (``scripts/extract_corners.tcl`` and
``scripts/eco_exposure.tcl``), gave +0.113 ns of setup in the functional mode
at the slow corner, equal to the sign-off, and a slow-corner SPEF equal to the
sign-off's apart from its date line. The cause inside the router was not
traced. Since the router reads pessimistic where timing binds, the ECO's own
view errs on the safe side, and its result is judged by the sign-off run.

Second stepping
---------------

The ECO layout, flow report of ``make eco-report`` against the sign-off's
whole run of the second stepping at commit ``fb0fc74`` (see "needlefish_na_eco
timing, eco revision"). Hold is at the second stepping's 0.06 ns uncertainty.

=====  ======  =====  ==========  ==========  ======================
Mode   Corner  Check  Flow (ns)   Sign-off    Flow minus sign-off
=====  ======  =====  ==========  ==========  ======================
func   slow    setup  +0.024      +0.113      -0.089
func   fast    hold   +0.007      +0.030      -0.023
shift  slow    setup  +0.438      +0.439      -0.001
shift  fast    hold   +0.007      +0.030      -0.023
=====  ======  =====  ==========  ==========  ======================

The gap is the base's within 0.01 ns. The ECO and its report judge the same
layout on the same extraction, so the ECO aims from a view that is 0.089 ns
short of sign-off on setup and 0.023 ns short on hold.
