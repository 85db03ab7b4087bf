needlefish_na timing, base revision
===================================

The base revision of needlefish_na was judged by the sign-off run in ``build/signoff/needlefish_na``, with the verdict PASS. Its 21 inputs that git tracks match commit ``d5b7ef4dfb``. This page was generated from that run by ``scripts/timing_summary.py``. Times are in ns.

Slack
-----

Setup counts the recovery and output checks too, and hold the removal checks, as the sign-off figures do.

=====  ===============  =========  =========  ===========  ========  ========  ==========
Mode   Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ===============  =========  =========  ===========  ========  ========  ==========
func   slow_1p08V_125C  0.099      0.000      0 of 27069   0.285     0.000     0 of 27067
func   typ_1p20V_25C    2.282      0.000      0 of 27069   0.151     0.000     0 of 27067
func   fast_1p32V_m40C  2.818      0.000      0 of 27069   0.073     0.000     0 of 27067
shift  slow_1p08V_125C  0.438      0.000      0 of 27068   0.285     0.000     0 of 26007
shift  typ_1p20V_25C    1.989      0.000      0 of 27068   0.151     0.000     0 of 26007
shift  fast_1p32V_m40C  2.865      0.000      0 of 27068   0.073     0.000     0 of 26007
=====  ===============  =========  =========  ===========  ========  ========  ==========

Worst paths
-----------

=====  ===============  ========  =====  ==========================================================  ===============================================================
Mode   Corner           Check     Slack  Startpoint                                                  Endpoint
=====  ===============  ========  =====  ==========================================================  ===============================================================
func   slow_1p08V_125C  setup     0.099  ``g_landing[0].u_landing.u_queue.group_addr[2]$_DFF_P_/Q``  ``g_landing[0].u_landing.u_queue.g_entry[0].odd[17]$_DFF_P_/D``
func   slow_1p08V_125C  hold      0.285  ``g_bank[0].u_lookup.waiting_entry[5]$_DFF_P_/Q``           ``g_bank[0].u_lookup.u_sram.u_macro/A_ADDR[5]``
func   typ_1p20V_25C    setup     2.282  ``evt_valid[1]``                                            ``g_ingress[1].u_ingress.evt_ready$_DFF_PN0_/D``
func   typ_1p20V_25C    hold      0.151  ``g_bank[0].u_lookup.waiting_entry[5]$_DFF_P_/Q``           ``g_bank[0].u_lookup.u_sram.u_macro/A_ADDR[5]``
func   fast_1p32V_m40C  setup     2.818  ``rsp_ready``                                               ``u_config.rsp_valid$_DFF_PN0_/D``
func   fast_1p32V_m40C  hold      0.073  ``g_bank[0].u_lookup.waiting_entry[5]$_DFF_P_/Q``           ``g_bank[0].u_lookup.u_sram.u_macro/A_ADDR[5]``
shift  slow_1p08V_125C  recovery  0.438  ``rst_n``                                                   ``g_landing[7].u_landing.read_valid$_DFF_PN0_/RESET_B``
shift  slow_1p08V_125C  hold      0.285  ``g_bank[0].u_lookup.waiting_entry[5]$_DFF_P_/Q``           ``g_bank[0].u_lookup.u_sram.u_macro/A_ADDR[5]``
shift  typ_1p20V_25C    recovery  1.989  ``rst_n``                                                   ``g_landing[7].u_landing.read_valid$_DFF_PN0_/RESET_B``
shift  typ_1p20V_25C    hold      0.151  ``g_bank[0].u_lookup.waiting_entry[5]$_DFF_P_/Q``           ``g_bank[0].u_lookup.u_sram.u_macro/A_ADDR[5]``
shift  fast_1p32V_m40C  recovery  2.865  ``rst_n``                                                   ``g_landing[7].u_landing.read_valid$_DFF_PN0_/RESET_B``
shift  fast_1p32V_m40C  hold      0.073  ``g_bank[0].u_lookup.waiting_entry[5]$_DFF_P_/Q``           ``g_bank[0].u_lookup.u_sram.u_macro/A_ADDR[5]``
=====  ===============  ========  =====  ==========================================================  ===============================================================

Transition and capacitance
--------------------------

Each row gives the pin nearest its limit.

=====  ===============  ===================================================  =====  =====  ===============================================  =====  ========
Mode   Corner           Slew pin                                             Slew   Limit  Capacitance pin                                  fF     Limit fF
=====  ===============  ===================================================  =====  =====  ===============================================  =====  ========
func   slow_1p08V_125C  ``g_landing[5].u_landing._16214_/A1``                1.015  1.200  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  36.46  64.00
func   typ_1p20V_25C    ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.227  0.476  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  33.01  64.00
func   fast_1p32V_m40C  ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.148  0.380  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  29.59  64.00
shift  slow_1p08V_125C  ``g_landing[5].u_landing._16214_/A1``                1.015  1.200  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  36.46  64.00
shift  typ_1p20V_25C    ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.227  0.476  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  33.01  64.00
shift  fast_1p32V_m40C  ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.148  0.380  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  29.59  64.00
=====  ===============  ===================================================  =====  =====  ===============================================  =====  ========

Clock tree
----------

The largest mean insertion delay is 2.204 ns and the skew across the registers is 0.380 ns. The slowest clock pin transition at the typical corner is 67.6 ps. Port skew is the largest distance of a port register's clock from the mean.

=====  ===============  =========  ==============  =========  =====
Mode   Corner           Clock      Mean insertion  Port skew  Limit
=====  ===============  =========  ==============  =========  =====
func   slow_1p08V_125C  core_clk   2.204           0.225      0.500
func   typ_1p20V_25C    core_clk   1.425           0.126      0.500
func   fast_1p32V_m40C  core_clk   0.975           0.070      0.500
shift  slow_1p08V_125C  shift_clk  2.204           0.225      1.200
shift  typ_1p20V_25C    shift_clk  1.425           0.126      1.200
shift  fast_1p32V_m40C  shift_clk  0.975           0.070      1.200
=====  ===============  =========  ==============  =========  =====

Hold cells
----------

Hold buffers and delay cells number 733 of 109006 logic cells and take 8594.8 of 1691958.8 um2, a share of 0.508% against the limit of 2.0% (pass). The hold-cell check read ``build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/base/6_final.def``, which is the layout of the run.

IR drop
-------

===  ======  =======  =======  ==========================================================
Net  Drop %  Drop mV  Limit %  Worst at
===  ======  =======  =======  ==========================================================
VDD  0.066   0.787    3        scan_in_buffer_11 (962.86, 37.308)
VSS  0.053   0.642    3        clkbuf_0_g_landing_2__u_landing__00068_ (837.077, 1085.16)
===  ======  =======  =======  ==========================================================
