First sign-off runs
===================

The first whole sign-off run read a copy of the routed layout (snapshot 1,
taken from the flow at commit ``e402d80``). Its layout checks passed, and it
found three faults of the flow and one of the configuration. Each was fixed,
and the affected groups were run again on later copies (snapshot 2 after the
clock branch names, snapshot 3 after the port buffers and the scan names).

Netlist names
-------------

Every check that reads the final netlist stopped at once::

    ERROR: Cannot add cell `\clk_sram_g_bank_0_u_lookup_u_sram_u_macro' because
    a signal with the same name was already created

The SRAM clock branch gave its buffer and its net the same name, which a
Verilog reader takes as one name space. Buffer and net now carry
``clk_sram_buffer_`` and ``clk_sram_net_``. On snapshot 2, ``equiv``,
``crossings`` and ``rtl`` passed (``rtl`` with 77 of 41,046 compare points on
random cycles).

Nets without parasitics
-----------------------

The parasitics check failed at every corner::

    60 of 109512 loaded nets have no or partial parasitics (unrouted or open?):
    scan_in[0], scan_in[10], scan_in[15], scan_in[1], scan_in[2] and 55 more

All 60 nets touched a cell that a flow script had added with a bare bracket in
its name (``scan_in_buffer[0]``, ``scan_out_buffer[2]``) or the clock branch
above. Such a name is escaped one way in the netlist and another in the
parasitics. The scan stitch now names its buffers and nets with underscores.
The check passed on snapshot 3.

Unbuffered input
----------------

``electrical`` failed one item::

    port_buffers: 1 ports meet logic with no buffer or pad between: rsp_ready

Timing-driven placement had replaced the port buffers of 46 inputs with its
own rebuffering, and one of them (``rsp_ready``) was left driving a gate. A
hook after global placement now puts a buffer back on every such input and
marks every port buffer ``dont_touch``. Hold repair later puts delay cells on
some input paths, ahead of the port buffer, which the check accepts.

Unread inputs
-------------

``structure`` failed on 45 unread inputs, exactly bits 13:11 of ports 1 to 15.
The interface defines them as ignored, and ports 1 to 15 drop configuration
words whole, so they are listed under ``[[allow]]`` with that reason.

Results
-------

==============  ===========================  ================================
Check           Snapshot 1                   Snapshot 3
==============  ===========================  ================================
structure       error (names)                pass, 45 listed unread inputs
equiv, rtl      error (names)                pass
parasitics      fail, 60 nets                pass
electrical      fail, ``rsp_ready``          pass
power           error (names)                pass, 38.25 mW
ir              error (names)                pass, 0.79 mV (0.066%)
gatesim         error (names)                pass, 20 of 20
slack           pass                         pass
drc, lvs        stopped before the end       pass
routing         stopped before the end       pass, 0 router violations
==============  ===========================  ================================

The bench check of snapshot 1's run timed out, because the testbench was being
edited while it ran.

Whole run on snapshot 3
-----------------------

Snapshot 3 is the layout that the flow builds from commit ``c53ab58``. A
build from a clean clone gave the same final DEF, byte for byte. The whole run
(``signoff run signoff/needlefish_na.toml --record``, 6 cores, 24 minutes to
the last check) ended::

    PASS  slack        39 of 39 items passed, 374 s
    PASS  routing      6 of 6 items passed, 794 s
    PASS  lvs          11 of 11 items passed, 1166 s
    PASS  gatesim      20 of 20 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS needlefish_na: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Setup slack is +0.113 ns at the slow corner in the
functional mode and +0.439 ns in the shift mode, and hold slack +0.050 ns at
the fast corner, with the command's own extraction at maximum and minimum RC.
The flow's report on the same layout, at nominal RC, reads +0.262 ns and
+0.059 ns. The run wrote its 22 main figures to ``runs/signoff.csv``, against
which later whole runs are held to 2%.

After two drain sequences were added to the testbench, a second whole run on
snapshot 3 at commit ``9800881`` passed again, with the record check holding
its figures to ``runs/signoff.csv``::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS needlefish_na: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
