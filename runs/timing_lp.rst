needlefish_na_lp timing, low-power revision
===========================================

The low-power revision of needlefish_na_lp was judged by the sign-off run in ``build/signoff/needlefish_na_lp``, with the verdict PASS. Its 19 inputs that git tracks match commit ``72527da697``. This page was generated from that run by ``scripts/timing_summary.py``. Times are in ns.

Slack
-----

Setup counts the recovery and output checks too, and hold the removal checks, as the sign-off figures do.

=====  ===============  =========  =========  ===========  ========  ========  ==========
Mode   Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ===============  =========  =========  ===========  ========  ========  ==========
func   slow_1p08V_125C  0.181      0.000      0 of 27393   0.231     0.000     0 of 27391
func   typ_1p20V_25C    1.978      0.000      0 of 27393   0.151     0.000     0 of 27391
func   fast_1p32V_m40C  2.483      0.000      0 of 27393   0.078     0.000     0 of 27391
shift  slow_1p08V_125C  0.184      0.000      0 of 27392   0.231     0.000     0 of 26229
shift  typ_1p20V_25C    1.797      0.000      0 of 27392   0.151     0.000     0 of 26229
shift  fast_1p32V_m40C  2.715      0.000      0 of 27392   0.078     0.000     0 of 26229
=====  ===============  =========  =========  ===========  ========  ========  ==========

Worst paths
-----------

=====  ===============  ========  =====  ==================================================  ===============================================================
Mode   Corner           Check     Slack  Startpoint                                          Endpoint
=====  ===============  ========  =====  ==================================================  ===============================================================
func   slow_1p08V_125C  setup     0.181  ``g_landing[2].u_landing.drain_valid$_DFF_PN0_/Q``  ``g_landing[2].u_landing.u_queue.g_entry[4].odd[17]$_DFF_P_/D``
func   slow_1p08V_125C  hold      0.231  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``   ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
func   typ_1p20V_25C    setup     1.978  ``rsp_ready``                                       ``u_config.rsp_valid$_DFF_PN0_/D``
func   typ_1p20V_25C    hold      0.151  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``   ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
func   fast_1p32V_m40C  setup     2.483  ``rsp_ready``                                       ``u_config.rsp_valid$_DFF_PN0_/D``
func   fast_1p32V_m40C  hold      0.078  ``g_bank[3].u_lookup.waiting_entry[2]$_DFF_P_/Q``   ``g_bank[3].u_lookup.u_sram.u_macro/A_ADDR[2]``
shift  slow_1p08V_125C  recovery  0.184  ``rst_n``                                           ``spare_i51_sdfrbpq_1_0/RESET_B``
shift  slow_1p08V_125C  hold      0.231  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``   ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
shift  typ_1p20V_25C    recovery  1.797  ``rst_n``                                           ``spare_i51_sdfrbpq_1_0/RESET_B``
shift  typ_1p20V_25C    hold      0.151  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``   ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
shift  fast_1p32V_m40C  recovery  2.715  ``rst_n``                                           ``spare_i50_sdfrbpq_1_0/RESET_B``
shift  fast_1p32V_m40C  hold      0.078  ``g_bank[3].u_lookup.waiting_entry[2]$_DFF_P_/Q``   ``g_bank[3].u_lookup.u_sram.u_macro/A_ADDR[2]``
=====  ===============  ========  =====  ==================================================  ===============================================================

Transition and capacitance
--------------------------

Each row gives the pin nearest its limit.

=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========
Mode   Corner           Slew pin                                             Slew   Limit  Capacitance pin                                      fF     Limit fF
=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========
func   slow_1p08V_125C  ``g_bank[1].u_lookup._239_/A``                       0.729  0.800  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  36.94  64.00
func   typ_1p20V_25C    ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.219  0.476  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  33.44  64.00
func   fast_1p32V_m40C  ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.145  0.380  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  29.98  64.00
shift  slow_1p08V_125C  ``g_bank[1].u_lookup._239_/A``                       0.729  0.800  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  36.94  64.00
shift  typ_1p20V_25C    ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.219  0.476  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  33.44  64.00
shift  fast_1p32V_m40C  ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.145  0.380  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  29.98  64.00
=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========

Clock tree
----------

The largest mean insertion delay is 2.362 ns and the skew across the registers is 0.467 ns. The slowest clock pin transition at the typical corner is 99.8 ps. Port skew is the largest distance of a port register's clock from the mean.

=====  ===============  =========  ==============  =========  =====
Mode   Corner           Clock      Mean insertion  Port skew  Limit
=====  ===============  =========  ==============  =========  =====
func   slow_1p08V_125C  core_clk   2.362           0.246      0.500
func   typ_1p20V_25C    core_clk   1.540           0.138      0.500
func   fast_1p32V_m40C  core_clk   1.062           0.106      0.500
shift  slow_1p08V_125C  shift_clk  2.362           0.246      1.200
shift  typ_1p20V_25C    shift_clk  1.540           0.138      1.200
shift  fast_1p32V_m40C  shift_clk  1.062           0.106      1.200
=====  ===============  =========  ==============  =========  =====

Hold cells
----------

Hold buffers and delay cells number 1676 of 116619 logic cells and take 19444.9 of 1765387.6 um2, a share of 1.101% against the limit of 2.0% (pass). The hold-cell check read ``build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/lp/6_final.def``, which is the layout of the run.

IR drop
-------

===  ======  =======  =======  ============================================
Net  Drop %  Drop mV  Limit %  Worst at
===  ======  =======  =======  ============================================
VDD  0.116   1.390    3        clkbuf_leaf_1_clk_band_136318 (126, 1118.37)
VSS  0.060   0.723    3        clkbuf_leaf_1_clk_band_136318 (126, 1115.49)
===  ======  =======  =======  ============================================
