needlefish_na_fourth timing, fourth stepping revision
=====================================================

The fourth stepping revision of needlefish_na_fourth was judged by the sign-off run in ``build/signoff/needlefish_na_fourth``, with the verdict PASS. Its 3 inputs that git tracks match commit ``d5b7ef4dfb``. This page was generated from that run by ``scripts/timing_summary.py``. Times are in ns.

Slack
-----

Setup counts the recovery and output checks too, and hold the removal checks, as the sign-off figures do.

=====  ===============  =========  =========  ===========  ========  ========  ==========
Mode   Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ===============  =========  =========  ===========  ========  ========  ==========
func   slow_1p08V_125C  0.156      0.000      0 of 27222   0.112     0.000     0 of 27220
func   typ_1p20V_25C    2.294      0.000      0 of 27222   0.044     0.000     0 of 27220
func   fast_1p32V_m40C  2.804      0.000      0 of 27222   0.016     0.000     0 of 27220
shift  slow_1p08V_125C  0.402      0.000      0 of 27221   0.112     0.000     0 of 26123
shift  typ_1p20V_25C    1.936      0.000      0 of 27221   0.044     0.000     0 of 26123
shift  fast_1p32V_m40C  2.806      0.000      0 of 27221   0.016     0.000     0 of 26123
=====  ===============  =========  =========  ===========  ========  ========  ==========

Worst paths
-----------

=====  ===============  ============  =====  ==================================================  ================================================================
Mode   Corner           Check         Slack  Startpoint                                          Endpoint
=====  ===============  ============  =====  ==================================================  ================================================================
func   slow_1p08V_125C  setup         0.156  ``g_landing[1].u_landing.drain_valid$_DFF_PN0_/Q``  ``g_landing[1].u_landing.u_queue.g_entry[4].even[17]$_DFF_P_/D``
func   slow_1p08V_125C  hold          0.112  ``spare_i43_sdfrbpq_1_0/Q``                         ``g_landing[7].u_landing.read_odd[8]$_DFF_P_/SCD``
func   typ_1p20V_25C    setup         2.294  ``evt_valid[1]``                                    ``g_ingress[1].u_ingress.evt_ready$_DFF_PN0_/D``
func   typ_1p20V_25C    hold          0.044  ``spare_i43_sdfrbpq_1_0/Q``                         ``g_landing[7].u_landing.read_odd[8]$_DFF_P_/SCD``
func   fast_1p32V_m40C  output setup  2.804  ``u_config.rsp_data[28]$_DFF_PN0_/Q``               ``rsp_data[28]``
func   fast_1p32V_m40C  hold          0.016  ``spare_i43_sdfrbpq_1_0/Q``                         ``g_landing[7].u_landing.read_odd[8]$_DFF_P_/SCD``
shift  slow_1p08V_125C  recovery      0.402  ``rst_n``                                           ``g_landing[1].u_landing.drn_rvalid$_DFF_PN0_/RESET_B``
shift  slow_1p08V_125C  hold          0.112  ``spare_i43_sdfrbpq_1_0/Q``                         ``g_landing[7].u_landing.read_odd[8]$_DFF_P_/SCD``
shift  typ_1p20V_25C    recovery      1.936  ``rst_n``                                           ``g_landing[1].u_landing.drn_rvalid$_DFF_PN0_/RESET_B``
shift  typ_1p20V_25C    hold          0.044  ``spare_i43_sdfrbpq_1_0/Q``                         ``g_landing[7].u_landing.read_odd[8]$_DFF_P_/SCD``
shift  fast_1p32V_m40C  recovery      2.806  ``rst_n``                                           ``g_landing[1].u_landing.drn_rvalid$_DFF_PN0_/RESET_B``
shift  fast_1p32V_m40C  hold          0.016  ``spare_i43_sdfrbpq_1_0/Q``                         ``g_landing[7].u_landing.read_odd[8]$_DFF_P_/SCD``
=====  ===============  ============  =====  ==================================================  ================================================================

Transition and capacitance
--------------------------

Each row gives the pin nearest its limit.

=====  ===============  ===================================================  =====  =====  ===============================================  =====  ========
Mode   Corner           Slew pin                                             Slew   Limit  Capacitance pin                                  fF     Limit fF
=====  ===============  ===================================================  =====  =====  ===============================================  =====  ========
func   slow_1p08V_125C  ``u_bank_switch._2120_/B1``                          0.751  0.800  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  36.46  64.00
func   typ_1p20V_25C    ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.231  0.476  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  33.01  64.00
func   fast_1p32V_m40C  ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.150  0.380  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  29.59  64.00
shift  slow_1p08V_125C  ``u_bank_switch._2120_/B1``                          0.751  0.800  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  36.46  64.00
shift  typ_1p20V_25C    ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.231  0.476  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  33.01  64.00
shift  fast_1p32V_m40C  ``g_landing[3].u_landing.u_sram.u_macro/B_DIN[24]``  0.150  0.380  ``g_bank[3].u_lookup.u_sram.u_macro/A_DOUT[0]``  29.59  64.00
=====  ===============  ===================================================  =====  =====  ===============================================  =====  ========

Clock tree
----------

The largest mean insertion delay is 2.210 ns and the skew across the registers is 0.654 ns. The slowest clock pin transition at the typical corner is 76.5 ps. Port skew is the largest distance of a port register's clock from the mean.

=====  ===============  =========  ==============  =========  =====
Mode   Corner           Clock      Mean insertion  Port skew  Limit
=====  ===============  =========  ==============  =========  =====
func   slow_1p08V_125C  core_clk   2.210           0.245      0.500
func   typ_1p20V_25C    core_clk   1.428           0.136      0.500
func   fast_1p32V_m40C  core_clk   0.977           0.073      0.500
shift  slow_1p08V_125C  shift_clk  2.210           0.245      1.200
shift  typ_1p20V_25C    shift_clk  1.428           0.136      1.200
shift  fast_1p32V_m40C  shift_clk  0.977           0.073      1.200
=====  ===============  =========  ==============  =========  =====

Hold cells
----------

Hold buffers and delay cells number 805 of 111460 logic cells and take 9752.4 of 1721637.0 um2, a share of 0.566% against the limit of 2.0% (pass). The hold-cell check read ``build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/fourth/6_final.def``, which is the layout of the run.

IR drop
-------

===  ======  =======  =======  ================================================
Net  Drop %  Drop mV  Limit %  Worst at
===  ======  =======  =======  ================================================
VDD  0.066   0.790    3        scan_in_buffer_11 (962.86, 37.308)
VSS  0.059   0.714    3        clkbuf_6_5__f_clk_band_133847 (812.117, 1085.16)
===  ======  =======  =======  ================================================
