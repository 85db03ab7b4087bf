needlefish_na_lp timing, low-power revision
===========================================

The low-power revision of needlefish_na_lp was judged by the sign-off run in ``build/signoff/needlefish_na_lp``, with the verdict PASS. Its 19 inputs that git tracks match commit ``d5b7ef4dfb``. This page was generated from that run by ``scripts/timing_summary.py``. Times are in ns.

Slack
-----

Setup counts the recovery and output checks too, and hold the removal checks, as the sign-off figures do.

=====  ===============  =========  =========  ===========  ========  ========  ==========
Mode   Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ===============  =========  =========  ===========  ========  ========  ==========
func   slow_1p08V_125C  0.312      0.000      0 of 27393   0.230     0.000     0 of 27391
func   typ_1p20V_25C    2.085      0.000      0 of 27393   0.150     0.000     0 of 27391
func   fast_1p32V_m40C  2.544      0.000      0 of 27393   0.076     0.000     0 of 27391
shift  slow_1p08V_125C  0.122      0.000      0 of 27392   0.230     0.000     0 of 26229
shift  typ_1p20V_25C    1.761      0.000      0 of 27392   0.150     0.000     0 of 26229
shift  fast_1p32V_m40C  2.693      0.000      0 of 27392   0.076     0.000     0 of 26229
=====  ===============  =========  =========  ===========  ========  ========  ==========

Worst paths
-----------

=====  ===============  ========  =====  ===============================================================  ===============================================================
Mode   Corner           Check     Slack  Startpoint                                                       Endpoint
=====  ===============  ========  =====  ===============================================================  ===============================================================
func   slow_1p08V_125C  setup     0.312  ``g_landing[6].u_landing.u_queue.g_entry[2].addr[4]$_DFF_P_/Q``  ``g_landing[6].u_landing.u_queue.g_entry[8].odd[17]$_DFF_P_/D``
func   slow_1p08V_125C  hold      0.230  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``                ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
func   typ_1p20V_25C    setup     2.085  ``rsp_ready``                                                    ``u_config.rsp_valid$_DFF_PN0_/D``
func   typ_1p20V_25C    hold      0.150  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``                ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
func   fast_1p32V_m40C  setup     2.544  ``rsp_ready``                                                    ``u_config.rsp_valid$_DFF_PN0_/D``
func   fast_1p32V_m40C  hold      0.076  ``g_bank[3].u_lookup.waiting_entry[2]$_DFF_P_/Q``                ``g_bank[3].u_lookup.u_sram.u_macro/A_ADDR[2]``
shift  slow_1p08V_125C  recovery  0.122  ``rst_n``                                                        ``spare_i51_sdfrbpq_1_0/RESET_B``
shift  slow_1p08V_125C  hold      0.230  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``                ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
shift  typ_1p20V_25C    recovery  1.761  ``rst_n``                                                        ``g_landing[6].u_landing.clear_done$_DFFE_PN0P_/RESET_B``
shift  typ_1p20V_25C    hold      0.150  ``g_landing[5].u_landing.write_odd[0]$_DFF_P_/Q``                ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[16]``
shift  fast_1p32V_m40C  recovery  2.693  ``rst_n``                                                        ``spare_i50_sdfrbpq_1_0/RESET_B``
shift  fast_1p32V_m40C  hold      0.076  ``g_bank[3].u_lookup.waiting_entry[2]$_DFF_P_/Q``                ``g_bank[3].u_lookup.u_sram.u_macro/A_ADDR[2]``
=====  ===============  ========  =====  ===============================================================  ===============================================================

Transition and capacitance
--------------------------

Each row gives the pin nearest its limit.

=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========
Mode   Corner           Slew pin                                             Slew   Limit  Capacitance pin                                      fF     Limit fF
=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========
func   slow_1p08V_125C  ``g_bank[1].u_lookup._239_/A``                       0.729  0.800  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  36.97  64.00
func   typ_1p20V_25C    ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.219  0.476  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  33.47  64.00
func   fast_1p32V_m40C  ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.145  0.380  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  30.00  64.00
shift  slow_1p08V_125C  ``g_bank[1].u_lookup._239_/A``                       0.729  0.800  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  36.97  64.00
shift  typ_1p20V_25C    ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.219  0.476  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  33.47  64.00
shift  fast_1p32V_m40C  ``g_landing[7].u_landing.u_sram.u_macro/B_DIN[21]``  0.145  0.380  ``g_landing[0].u_landing.u_sram.u_macro/A_DOUT[5]``  30.00  64.00
=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========

Clock tree
----------

The largest mean insertion delay is 2.363 ns and the skew across the registers is 0.468 ns. The slowest clock pin transition at the typical corner is 99.7 ps. Port skew is the largest distance of a port register's clock from the mean.

=====  ===============  =========  ==============  =========  =====
Mode   Corner           Clock      Mean insertion  Port skew  Limit
=====  ===============  =========  ==============  =========  =====
func   slow_1p08V_125C  core_clk   2.363           0.245      0.500
func   typ_1p20V_25C    core_clk   1.541           0.137      0.500
func   fast_1p32V_m40C  core_clk   1.062           0.106      0.500
shift  slow_1p08V_125C  shift_clk  2.363           0.245      1.200
shift  typ_1p20V_25C    shift_clk  1.541           0.137      1.200
shift  fast_1p32V_m40C  shift_clk  1.062           0.106      1.200
=====  ===============  =========  ==============  =========  =====

Hold cells
----------

Hold buffers and delay cells number 1678 of 117001 logic cells and take 19459.4 of 1771614.6 um2, a share of 1.098% against the limit of 2.0% (pass). The hold-cell check read ``build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/lp/6_final.def``, which is the layout of the run.

IR drop
-------

===  ======  =======  =======  ============================================
Net  Drop %  Drop mV  Limit %  Worst at
===  ======  =======  =======  ============================================
VDD  0.118   1.420    3        clkbuf_leaf_1_clk_band_136318 (126, 1118.37)
VSS  0.060   0.720    3        clkbuf_leaf_1_clk_band_136318 (126, 1115.49)
===  ======  =======  =======  ============================================
