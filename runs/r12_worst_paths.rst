r12: worst paths at sign-off
============================

Excerpts of sign-off's reports on r12's database
(``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt`` in the run's output folder): the
worst ``core_clk`` path of each, copied unchanged. The setup path starts at
the ``mcu_rec_ready`` input, which the interface leaves unregistered and
budgets at 3.4 ns.

Setup, slow corner
------------------

::

    Startpoint: mcu_rec_ready (input port clocked by core_clk)
    Endpoint: u_records.u_output_gate.u_gate
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  175.3742    0.1557    0.1362    0.1362 ^ core_clk (in)
         2   72.0870    0.0796    0.2175    0.3538 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   52.3131    0.0602    0.1640    0.5178 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_8)
         1   47.7329    0.0563    0.1464    0.6642 ^ clkbuf_2_3_0_core_clk/X (sg13g2_buf_8)
         2   99.2283    0.0970    0.1722    0.8364 ^ clkbuf_2_3_1_core_clk/X (sg13g2_buf_8)
         4  177.0196    0.1595    0.2458    1.0822 ^ clkbuf_3_7_0_core_clk/X (sg13g2_buf_8)
         1   10.4336    0.0852    0.2566    1.3388 ^ u_readout.u_root_gate.u_gate/GCLK (sg13g2_slgcp_1)
         4   89.2001    0.0891    0.1784    1.5172 ^ clkbuf_0_u_readout.g_lane[0].u_best_gate.clk/X (sg13g2_buf_8)
         2   51.9138    0.0603    0.1724    1.6896 ^ clkbuf_2_0_0_u_readout.g_lane[0].u_best_gate.clk/X (sg13g2_buf_8)
         5   60.5015    0.0659    0.1538    1.8434 ^ clkbuf_3_1__f_u_readout.g_lane[0].u_best_gate.clk/X (sg13g2_buf_8)
         1    3.4571    0.0439    0.1605    2.0039 ^ u_readout.g_lane[0].u_best_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    3.2997    0.0371    0.1033    2.1071 ^ branch_delay_679/X (sg13g2_buf_1)
         1    4.4739    0.0435    0.1051    2.2123 ^ branch_delay_483/X (sg13g2_buf_1)
         1    5.7139    0.0713    0.6083    2.8205 ^ branch_delay_91/X (sg13g2_dlygate4sd3_1)
         1   12.5747    0.0475    0.1623    2.9828 ^ branch_drive_90/X (sg13g2_buf_4)
         8  124.6401    0.1157    0.1777    3.1605 ^ clkbuf_0_u_readout.g_lane[0].best_clk/X (sg13g2_buf_8)
         4   24.5930    0.0427    0.1645    3.3250 ^ clkbuf_3_3__f_u_readout.g_lane[0].best_clk/X (sg13g2_buf_8)
                        0.0427    0.0011    3.3261 ^ u_readout.g_lane[0].best_raw[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  3.4000    6.7261 v input external delay
         2    8.7470    0.0414    0.0201    6.7462 v mcu_rec_ready (in)
         1   71.8109    0.1148    0.1837    6.9299 v input1908/X (sg13g2_buf_4)
         2   24.0235    0.3294    0.3299    7.2599 v _24423_/Y (sg13g2_nand2b_1)
         2    8.4339    0.0993    0.1539    7.4137 ^ _24424_/Y (sg13g2_nand2_2)
         3   30.5514    0.2019    0.2617    7.6754 ^ place10372/X (sg13g2_buf_1)
         2   14.9168    0.0483    0.0758    7.7512 v _24425_/Y (sg13g2_inv_8)
         8  125.0083    0.3301    0.3565    8.1077 v fanout15172/X (sg13g2_buf_2)
                        0.3326    0.0246    8.1323 v u_records.u_output_gate.u_gate/GATE (sg13g2_slgcp_1)
                                            8.1323   data arrival time
                                  6.9440    6.9440   clock core_clk (rise edge)
                                  0.0000    6.9440   clock source latency
         1  175.3742    0.1557    0.1233    7.0673 ^ core_clk (in)
         2   72.0870    0.0796    0.1968    7.2641 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   52.3131    0.0602    0.1484    7.4125 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_8)
         1   52.7130    0.0603    0.1361    7.5486 ^ clkbuf_2_2_0_core_clk/X (sg13g2_buf_8)
         2   90.3224    0.0885    0.1584    7.7071 ^ clkbuf_2_2_1_core_clk/X (sg13g2_buf_8)
        13  274.0661    0.2284    0.2483    7.9554 ^ clkbuf_3_5_0_core_clk/X (sg13g2_buf_8)
         1    8.5139    0.0757    0.2585    8.2138 ^ u_records.u_root_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1   10.2658    0.0312    0.1157    8.3295 ^ gate_drive_1/X (sg13g2_buf_8)
         4   84.9395    0.0844    0.1309    8.4604 ^ clkbuf_0_u_records.g_channel[0].u_gate.clk/X (sg13g2_buf_8)
         6  131.3583    0.1232    0.1772    8.6377 ^ clkbuf_2_3_0_u_records.g_channel[0].u_gate.clk/X (sg13g2_buf_8)
                        0.1273    0.0168    8.6544 ^ u_records.u_output_gate.u_gate/CLK (sg13g2_slgcp_1)
                                 -0.2000    8.4544   clock uncertainty
                                  0.0000    8.4544   clock reconvergence pessimism
                                 -0.2731    8.1814   library setup time
                                            8.1814   data required time
    -------------------------------------------------------------------------------------
                                            8.1814   data required time
                                           -8.1323   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0490   slack (MET)

Hold, fast corner
-----------------

::

    Startpoint: u_registers.g_list[0].list[12]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sequencer.coil_list[12]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  140.7419    0.0448    0.0574    0.0574 ^ core_clk (in)
         2   62.5356    0.0319    0.0802    0.1376 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   46.9990    0.0241    0.0607    0.1983 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_8)
         1   40.4523    0.0216    0.0543    0.2526 ^ clkbuf_2_3_0_core_clk/X (sg13g2_buf_8)
         2   83.8610    0.0361    0.0604    0.3130 ^ clkbuf_2_3_1_core_clk/X (sg13g2_buf_8)
         4  145.1500    0.0573    0.0814    0.3943 ^ clkbuf_3_7_0_core_clk/X (sg13g2_buf_8)
         1   11.4168    0.0385    0.1052    0.4996 ^ u_registers.u_root_gate.u_gate/GCLK (sg13g2_slgcp_1)
         2  108.9637    0.0449    0.0679    0.5674 ^ clkbuf_0_u_registers.g_list[0].u_list_gate.clk/X (sg13g2_buf_8)
         2   45.0812    0.0242    0.0694    0.6369 ^ clkbuf_1_0_0_u_registers.g_list[0].u_list_gate.clk/X (sg13g2_buf_8)
         6   95.3530    0.0385    0.0614    0.6983 ^ clkbuf_2_1__f_u_registers.g_list[0].u_list_gate.clk/X (sg13g2_buf_8)
         1    3.3419    0.0191    0.0768    0.7751 ^ u_registers.g_list[0].u_list_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    1.7743    0.0121    0.0356    0.8107 ^ branch_delay_520/X (sg13g2_buf_1)
         1    4.8266    0.0268    0.2340    1.0446 ^ branch_delay_219/X (sg13g2_dlygate4sd3_1)
         1   10.6265    0.0194    0.0567    1.1013 ^ branch_drive_218/X (sg13g2_buf_4)
         8  134.3908    0.0531    0.0659    1.1672 ^ clkbuf_0_u_registers.g_list[0].u_list_gate.gclk/X (sg13g2_buf_8)
         4   21.6146    0.0181    0.0655    1.2327 ^ clkbuf_3_5__f_u_registers.g_list[0].u_list_gate.gclk/X (sg13g2_buf_8)
                        0.0182    0.0018    1.2345 ^ u_registers.g_list[0].list[12]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         4   32.9876    0.0772    0.1725    1.4070 v u_registers.g_list[0].list[12]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                        0.0773    0.0022    1.4092 v u_sequencer.coil_list[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.4092   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  140.7419    0.0448    0.0635    0.0635 ^ core_clk (in)
         2   62.5356    0.0319    0.0886    0.1521 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   46.2334    0.0238    0.0661    0.2182 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_8)
         1   40.3245    0.0217    0.0617    0.2799 ^ clkbuf_2_1_0_core_clk/X (sg13g2_buf_8)
         2   64.6580    0.0296    0.0636    0.3436 ^ clkbuf_2_1_1_core_clk/X (sg13g2_buf_8)
         4   54.2517    0.0261    0.0663    0.4099 ^ clkbuf_3_3_0_core_clk/X (sg13g2_buf_8)
         1    3.9397    0.0200    0.0738    0.4837 ^ u_sequencer.u_active_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    2.0099    0.0127    0.0402    0.5238 ^ branch_delay_543/X (sg13g2_buf_1)
         1    3.3477    0.0237    0.2554    0.7792 ^ branch_delay_271/X (sg13g2_dlygate4sd3_1)
         1    6.0593    0.0297    0.2666    1.0458 ^ branch_delay_270/X (sg13g2_dlygate4sd3_1)
         1   12.7668    0.0208    0.0654    1.1112 ^ branch_drive_269/X (sg13g2_buf_4)
         2   32.0949    0.0192    0.0517    1.1630 ^ clkbuf_0_u_sequencer.active_clk/X (sg13g2_buf_8)
         8  121.1054    0.0863    0.1167    1.2797 ^ clock_split_clknet_0_u_sequencer_active_clk_0_1/X (sg13g2_buf_4)
         2   25.9179    0.0209    0.0859    1.3656 ^ clkbuf_4_10_0_u_sequencer.active_clk/X (sg13g2_buf_8)
         6   29.4676    0.0186    0.0525    1.4181 ^ clkbuf_5_20__f_u_sequencer.active_clk/X (sg13g2_buf_8)
                        0.0186    0.0004    1.4185 ^ u_sequencer.coil_list[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.4685   clock uncertainty
                                 -0.0145    1.4540   clock reconvergence pessimism
                                 -0.1067    1.3472   library hold time
                                            1.3472   data required time
    -------------------------------------------------------------------------------------
                                            1.3472   data required time
                                           -1.4092   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0620   slack (MET)
