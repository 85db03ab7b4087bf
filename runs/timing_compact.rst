needlefish_na_compact timing, compact derivative revision
=========================================================

The compact derivative revision of needlefish_na_compact was judged by the sign-off run in ``build/signoff/needlefish_na_compact``, with the verdict PASS. Its 21 inputs that git tracks match commit ``d5b7ef4dfb``. This page was generated from that run by ``scripts/timing_summary.py``. Times are in ns.

Slack
-----

Setup counts the recovery and output checks too, and hold the removal checks, as the sign-off figures do.

=====  ===============  =========  =========  ===========  ========  ========  ==========
Mode   Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ===============  =========  =========  ===========  ========  ========  ==========
func   slow_1p08V_125C  0.258      0.000      0 of 27069   0.160     0.000     0 of 27067
func   typ_1p20V_25C    2.231      0.000      0 of 27069   0.077     0.000     0 of 27067
func   fast_1p32V_m40C  2.655      0.000      0 of 27069   0.035     0.000     0 of 27067
shift  slow_1p08V_125C  0.255      0.000      0 of 27068   0.160     0.000     0 of 26007
shift  typ_1p20V_25C    1.826      0.000      0 of 27068   0.077     0.000     0 of 26007
shift  fast_1p32V_m40C  2.727      0.000      0 of 27068   0.035     0.000     0 of 26007
=====  ===============  =========  =========  ===========  ========  ========  ==========

Worst paths
-----------

=====  ===============  ========  =====  ===========================================================  ===============================================================
Mode   Corner           Check     Slack  Startpoint                                                   Endpoint
=====  ===============  ========  =====  ===========================================================  ===============================================================
func   slow_1p08V_125C  setup     0.258  ``g_landing[4].u_landing.u_queue.group_addr[19]$_DFF_P_/Q``  ``g_landing[4].u_landing.u_queue.g_entry[6].odd[17]$_DFF_P_/D``
func   slow_1p08V_125C  hold      0.160  ``g_bank[1].u_lookup.waiting_entry[2]$_DFF_P_/Q``            ``g_bank[1].u_lookup.u_sram.u_macro/A_ADDR[2]``
func   typ_1p20V_25C    setup     2.231  ``rsp_ready``                                                ``u_config.rsp_valid$_DFF_PN0_/D``
func   typ_1p20V_25C    hold      0.077  ``g_bank[1].u_lookup.waiting_entry[2]$_DFF_P_/Q``            ``g_bank[1].u_lookup.u_sram.u_macro/A_ADDR[2]``
func   fast_1p32V_m40C  setup     2.655  ``rsp_ready``                                                ``u_config.rsp_valid$_DFF_PN0_/D``
func   fast_1p32V_m40C  hold      0.035  ``g_bank[1].u_lookup.waiting_entry[2]$_DFF_P_/Q``            ``g_bank[1].u_lookup.u_sram.u_macro/A_ADDR[2]``
shift  slow_1p08V_125C  recovery  0.255  ``rst_n``                                                    ``g_landing[7].u_landing.newest_valid$_DFF_PN0_/RESET_B``
shift  slow_1p08V_125C  hold      0.160  ``g_bank[1].u_lookup.waiting_entry[2]$_DFF_P_/Q``            ``g_bank[1].u_lookup.u_sram.u_macro/A_ADDR[2]``
shift  typ_1p20V_25C    recovery  1.826  ``rst_n``                                                    ``g_landing[7].u_landing.newest_valid$_DFF_PN0_/RESET_B``
shift  typ_1p20V_25C    hold      0.077  ``g_bank[1].u_lookup.waiting_entry[2]$_DFF_P_/Q``            ``g_bank[1].u_lookup.u_sram.u_macro/A_ADDR[2]``
shift  fast_1p32V_m40C  recovery  2.727  ``rst_n``                                                    ``g_landing[7].u_landing.newest_valid$_DFF_PN0_/RESET_B``
shift  fast_1p32V_m40C  hold      0.035  ``g_bank[1].u_lookup.waiting_entry[2]$_DFF_P_/Q``            ``g_bank[1].u_lookup.u_sram.u_macro/A_ADDR[2]``
=====  ===============  ========  =====  ===========================================================  ===============================================================

Transition and capacitance
--------------------------

Each row gives the pin nearest its limit.

=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========
Mode   Corner           Slew pin                                             Slew   Limit  Capacitance pin                                      fF     Limit fF
=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========
func   slow_1p08V_125C  ``rebuffer16389/A``                                  0.632  0.800  ``g_landing[1].u_landing.u_sram.u_macro/A_DOUT[7]``  51.00  64.00
func   typ_1p20V_25C    ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[24]``  0.214  0.476  ``g_landing[1].u_landing.u_sram.u_macro/A_DOUT[7]``  45.99  64.00
func   fast_1p32V_m40C  ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[24]``  0.141  0.380  ``g_landing[1].u_landing.u_sram.u_macro/A_DOUT[7]``  41.02  64.00
shift  slow_1p08V_125C  ``rebuffer16389/A``                                  0.632  0.800  ``g_landing[1].u_landing.u_sram.u_macro/A_DOUT[7]``  51.00  64.00
shift  typ_1p20V_25C    ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[24]``  0.214  0.476  ``g_landing[1].u_landing.u_sram.u_macro/A_DOUT[7]``  45.99  64.00
shift  fast_1p32V_m40C  ``g_landing[5].u_landing.u_sram.u_macro/B_DIN[24]``  0.141  0.380  ``g_landing[1].u_landing.u_sram.u_macro/A_DOUT[7]``  41.02  64.00
=====  ===============  ===================================================  =====  =====  ===================================================  =====  ========

Clock tree
----------

The largest mean insertion delay is 2.273 ns and the skew across the registers is 0.322 ns. The slowest clock pin transition at the typical corner is 68.3 ps. Port skew is the largest distance of a port register's clock from the mean.

=====  ===============  =========  ==============  =========  =====
Mode   Corner           Clock      Mean insertion  Port skew  Limit
=====  ===============  =========  ==============  =========  =====
func   slow_1p08V_125C  core_clk   2.273           0.150      0.500
func   typ_1p20V_25C    core_clk   1.462           0.087      0.500
func   fast_1p32V_m40C  core_clk   0.995           0.066      0.500
shift  slow_1p08V_125C  shift_clk  2.273           0.150      1.200
shift  typ_1p20V_25C    shift_clk  1.462           0.087      1.200
shift  fast_1p32V_m40C  shift_clk  0.995           0.066      1.200
=====  ===============  =========  ==============  =========  =====

Hold cells
----------

Hold buffers and delay cells number 1008 of 114332 logic cells and take 11009.8 of 1747664.6 um2, a share of 0.630% against the limit of 2.0% (pass). The hold-cell check read ``build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/compact/6_final.def``, which is the layout of the run.

IR drop
-------

===  ======  =======  =======  ==============================================
Net  Drop %  Drop mV  Limit %  Worst at
===  ======  =======  =======  ==============================================
VDD  0.067   0.808    3        ANTENNA_11 (27.12, 1617.84)
VSS  0.063   0.760    3        clkbuf_leaf_13_clk_band_235880 (516.437, 1644)
===  ======  =======  =======  ==============================================
