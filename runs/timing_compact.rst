needlefish_na_compact timing, compact derivative revision
=========================================================

The compact derivative revision of needlefish_na_compact was judged by the sign-off run in ``build/signoff/needlefish_na_compact``, with the verdict PASS. Its 21 inputs that git tracks match commit ``d453c09fe0``. This page was generated from that run by ``scripts/timing_summary.py``. Times are in ns.

Slack
-----

Setup counts the recovery and output checks too, and hold the removal checks, as the sign-off figures do.

=====  ===============  =========  =========  ===========  ========  ========  ==========
Mode   Corner           Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ===============  =========  =========  ===========  ========  ========  ==========
func   slow_1p08V_125C  0.104      0.000      0 of 27069   0.195     0.000     0 of 27067
func   typ_1p20V_25C    2.076      0.000      0 of 27069   0.110     0.000     0 of 27067
func   fast_1p32V_m40C  2.573      0.000      0 of 27069   0.050     0.000     0 of 27067
shift  slow_1p08V_125C  0.593      0.000      0 of 27068   0.195     0.000     0 of 26007
shift  typ_1p20V_25C    2.073      0.000      0 of 27068   0.110     0.000     0 of 26007
shift  fast_1p32V_m40C  2.910      0.000      0 of 27068   0.050     0.000     0 of 26007
=====  ===============  =========  =========  ===========  ========  ========  ==========

Worst paths
-----------

=====  ===============  ========  =====  ==========================================================  ================================================================
Mode   Corner           Check     Slack  Startpoint                                                  Endpoint
=====  ===============  ========  =====  ==========================================================  ================================================================
func   slow_1p08V_125C  setup     0.104  ``g_landing[0].u_landing.u_queue.group_addr[3]$_DFF_P_/Q``  ``g_landing[0].u_landing.u_queue.g_entry[6].even[17]$_DFF_P_/D``
func   slow_1p08V_125C  hold      0.195  ``g_bank[0].u_lookup.din[12]$_DFF_P_/Q``                    ``g_bank[0].u_lookup.u_sram.u_macro/A_DIN[12]``
func   typ_1p20V_25C    setup     2.076  ``rsp_ready``                                               ``u_config.rsp_valid$_DFF_PN0_/D``
func   typ_1p20V_25C    hold      0.110  ``g_bank[0].u_lookup.din[12]$_DFF_P_/Q``                    ``g_bank[0].u_lookup.u_sram.u_macro/A_DIN[12]``
func   fast_1p32V_m40C  setup     2.573  ``rsp_ready``                                               ``u_config.rsp_valid$_DFF_PN0_/D``
func   fast_1p32V_m40C  hold      0.050  ``g_landing[7].u_landing.read_even[17]$_DFF_P_/Q``          ``g_landing[6].u_landing.read_data[13]$_DFF_P_/SCD``
shift  slow_1p08V_125C  recovery  0.593  ``rst_n``                                                   ``g_bank[1].u_lookup.walk_error$_DFF_PN0_/RESET_B``
shift  slow_1p08V_125C  hold      0.195  ``g_bank[0].u_lookup.din[12]$_DFF_P_/Q``                    ``g_bank[0].u_lookup.u_sram.u_macro/A_DIN[12]``
shift  typ_1p20V_25C    recovery  2.073  ``rst_n``                                                   ``g_bank[1].u_lookup.walk_error$_DFF_PN0_/RESET_B``
shift  typ_1p20V_25C    hold      0.110  ``g_bank[0].u_lookup.din[12]$_DFF_P_/Q``                    ``g_bank[0].u_lookup.u_sram.u_macro/A_DIN[12]``
shift  fast_1p32V_m40C  recovery  2.910  ``rst_n``                                                   ``g_bank[1].u_lookup.walk_error$_DFF_PN0_/RESET_B``
shift  fast_1p32V_m40C  hold      0.050  ``g_landing[7].u_landing.read_even[17]$_DFF_P_/Q``          ``g_landing[6].u_landing.read_data[13]$_DFF_P_/SCD``
=====  ===============  ========  =====  ==========================================================  ================================================================

Transition and capacitance
--------------------------

Each row gives the pin nearest its limit.

=====  ===============  ==================================================================  =====  =====  ===================================================  =====  ========
Mode   Corner           Slew pin                                                            Slew   Limit  Capacitance pin                                      fF     Limit fF
=====  ===============  ==================================================================  =====  =====  ===================================================  =====  ========
func   slow_1p08V_125C  ``g_landing[5].u_landing.u_queue.g_entry[4].count[1]$_DFF_P_/SCD``  0.683  0.800  ``g_landing[7].u_landing.u_sram.u_macro/A_DOUT[7]``  45.61  64.00
func   typ_1p20V_25C    ``g_landing[5].u_landing.u_sram.u_macro/B_ADDR[8]``                 0.184  0.476  ``g_landing[7].u_landing.u_sram.u_macro/A_DOUT[7]``  41.18  64.00
func   fast_1p32V_m40C  ``g_landing[1].u_landing.u_sram.u_macro/A_WEN``                     0.115  0.380  ``g_landing[7].u_landing.u_sram.u_macro/A_DOUT[7]``  36.79  64.00
shift  slow_1p08V_125C  ``g_landing[5].u_landing.u_queue.g_entry[4].count[1]$_DFF_P_/SCD``  0.683  0.800  ``g_landing[7].u_landing.u_sram.u_macro/A_DOUT[7]``  45.61  64.00
shift  typ_1p20V_25C    ``g_landing[5].u_landing.u_sram.u_macro/B_ADDR[8]``                 0.184  0.476  ``g_landing[7].u_landing.u_sram.u_macro/A_DOUT[7]``  41.18  64.00
shift  fast_1p32V_m40C  ``g_landing[1].u_landing.u_sram.u_macro/A_WEN``                     0.115  0.380  ``g_landing[7].u_landing.u_sram.u_macro/A_DOUT[7]``  36.79  64.00
=====  ===============  ==================================================================  =====  =====  ===================================================  =====  ========

Clock tree
----------

The largest mean insertion delay is 2.046 ns and the skew across the registers is 0.277 ns. The slowest clock pin transition at the typical corner is 65.0 ps. Port skew is the largest distance of a port register's clock from the mean.

=====  ===============  =========  ==============  =========  =====
Mode   Corner           Clock      Mean insertion  Port skew  Limit
=====  ===============  =========  ==============  =========  =====
func   slow_1p08V_125C  core_clk   2.046           0.123      0.500
func   typ_1p20V_25C    core_clk   1.316           0.068      0.500
func   fast_1p32V_m40C  core_clk   0.898           0.045      0.500
shift  slow_1p08V_125C  shift_clk  2.046           0.123      1.200
shift  typ_1p20V_25C    shift_clk  1.316           0.068      1.200
shift  fast_1p32V_m40C  shift_clk  0.898           0.045      1.200
=====  ===============  =========  ==============  =========  =====

Hold cells
----------

Hold buffers and delay cells number 799 of 112225 logic cells and take 9480.2 of 1725737.5 um2, a share of 0.549% against the limit of 2.0% (pass). The hold-cell check read ``build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/compact/6_final.def``, which is the layout of the run.

IR drop
-------

===  ======  =======  =======  =================================================
Net  Drop %  Drop mV  Limit %  Worst at
===  ======  =======  =======  =================================================
VDD  0.072   0.862    3        g_landing[6].u_landing._12080_ (1853.73, 2237.34)
VSS  0.060   0.715    3        clkbuf_leaf_2_clk_band_135504 (1205.04, 1024.77)
===  ======  =======  =======  =================================================
