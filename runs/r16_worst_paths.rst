r16: worst paths at sign-off
============================

Excerpts of sign-off's reports on the release run r16's database
(``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt`` in the run's output folder): the
worst ``core_clk`` path of each, copied unchanged. The setup path starts at
the ``mcu_rec_ready`` input, which the interface leaves unregistered and
budgets at 3.4 ns; the hold path runs between two registers of the core.

Setup, slow corner
------------------

::

    Startpoint: mcu_rec_ready (input port clocked by core_clk)
    Endpoint: u_records.queue_count[0]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  168.5565    0.1502    0.1311    0.1311 ^ core_clk (in)
         2   81.8123    0.0866    0.2212    0.3524 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   64.3136    0.0698    0.1747    0.5271 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_8)
         1   66.2368    0.0710    0.1633    0.6904 ^ clkbuf_2_3_0_core_clk/X (sg13g2_buf_8)
         2   98.3696    0.0960    0.1878    0.8782 ^ clkbuf_2_3_1_core_clk/X (sg13g2_buf_8)
         4  162.8522    0.1476    0.2348    1.1130 ^ clkbuf_3_7_0_core_clk/X (sg13g2_buf_8)
         1   10.6558    0.0863    0.2526    1.3656 ^ u_registers.u_root_gate.u_gate/GCLK (sg13g2_slgcp_1)
         2  124.1309    0.1172    0.1959    1.5615 ^ clkbuf_0_u_registers.g_list[0].u_list_gate.clk/X (sg13g2_buf_8)
         2   41.3388    0.0540    0.1865    1.7480 ^ clkbuf_1_1_0_u_registers.g_list[0].u_list_gate.clk/X (sg13g2_buf_8)
         6  348.4521    0.2743    0.2434    1.9914 ^ clkbuf_2_2__f_u_registers.g_list[0].u_list_gate.clk/X (sg13g2_buf_8)
         1    6.3099    0.0671    0.4212    2.4126 ^ u_registers.u_sb_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1   13.4593    0.0486    0.1609    2.5735 ^ branch_drive_150/X (sg13g2_buf_4)
         1   10.5625    0.0304    0.1126    2.6861 ^ gate_drive_2/X (sg13g2_buf_8)
         2   32.3959    0.0448    0.1151    2.8012 ^ clkbuf_0_u_registers.sb_clk/X (sg13g2_buf_8)
         1   32.1037    0.0449    0.1234    2.9246 ^ clkbuf_1_0__f_u_registers.sb_clk/X (sg13g2_buf_8)
         1   16.5503    0.0344    0.1162    3.0408 ^ side_u_registers_u_sb_gate_u_gate_2/X (sg13g2_buf_8)
         4   78.4830    0.0788    0.1461    3.1869 ^ clkbuf_0_side_u_registers_u_sb_gate_u_gate_2/X (sg13g2_buf_8)
         5   30.6136    0.0451    0.1454    3.3324 ^ clkbuf_2_3__f_side_u_registers_u_sb_gate_u_gate_2/X (sg13g2_buf_8)
                        0.0451    0.0022    3.3345 ^ u_registers.sb_wdata[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  3.4000    6.7345 ^ input external delay
         2    9.0710    0.0453    0.0229    6.7574 ^ mcu_rec_ready (in)
         1   65.2371    0.1253    0.2093    6.9667 ^ input1908/X (sg13g2_buf_4)
         2   22.8103    0.2856    0.2521    7.2188 ^ _24423_/Y (sg13g2_nand2b_1)
         2    8.6517    0.1358    0.2104    7.4292 v _24424_/Y (sg13g2_nand2_1)
         3   20.2478    0.1174    0.2211    7.6503 v place10372/X (sg13g2_buf_1)
         2   15.0882    0.0497    0.0725    7.7227 ^ _24425_/Y (sg13g2_inv_4)
         8  119.0097    0.3833    0.3778    8.1005 ^ fanout15236/X (sg13g2_buf_2)
         7   38.1240    0.1416    0.3453    8.4458 ^ place10271/X (sg13g2_buf_2)
         5   31.2845    0.1794    0.2370    8.6828 v _29696_/Y (sg13g2_a21oi_2)
         5   20.1805    0.1713    0.2265    8.9093 ^ _29709_/Y (sg13g2_nor2_2)
         1    5.9753    0.0565    0.1755    9.0848 ^ rebuffer15008/X (sg13g2_buf_1)
         1    3.3070    0.1209    0.1414    9.2263 ^ _29727_/Y (sg13g2_xnor2_1)
                        0.1209    0.0001    9.2264 ^ u_records.queue_count[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.2264   data arrival time

                                  6.9440    6.9440   clock core_clk (rise edge)
                                  0.0000    6.9440   clock source latency
         1  168.5565    0.1502    0.1187    7.0627 ^ core_clk (in)
         2   81.8123    0.0866    0.2002    7.2628 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   64.3136    0.0698    0.1581    7.4209 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_8)
         1   42.7332    0.0531    0.1381    7.5590 ^ clkbuf_2_2_0_core_clk/X (sg13g2_buf_8)
         2  113.2499    0.1067    0.1651    7.7241 ^ clkbuf_2_2_1_core_clk/X (sg13g2_buf_8)
         4  214.1201    0.1817    0.2334    7.9575 ^ clkbuf_3_5_0_core_clk/X (sg13g2_buf_8)
         1    8.5112    0.0744    0.2315    8.1891 ^ u_records.u_root_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1   10.6492    0.0314    0.1152    8.3043 ^ gate_drive_1/X (sg13g2_buf_8)
         4   90.5655    0.0889    0.1338    8.4381 ^ clkbuf_0_u_records.g_channel[0].u_gate.clk/X (sg13g2_buf_8)
         9  134.7427    0.1260    0.1865    8.6246 ^ clkbuf_2_3_0_u_records.g_channel[0].u_gate.clk/X (sg13g2_buf_8)
         1    3.1893    0.0439    0.1962    8.8208 ^ u_records.u_count_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    2.4322    0.0322    0.0896    8.9104 ^ branch_delay_371/X (sg13g2_buf_1)
         1    4.1672    0.0631    0.5357    9.4461 ^ branch_delay_127/X (sg13g2_dlygate4sd3_1)
         1   10.1914    0.0442    0.1392    9.5853 ^ branch_drive_126/X (sg13g2_buf_4)
         4   52.6247    0.0596    0.1225    9.7078 ^ clkbuf_0_u_records.count_clk/X (sg13g2_buf_8)
         6   29.7682    0.0439    0.1204    9.8283 ^ clkbuf_2_1__f_u_records.count_clk/X (sg13g2_buf_8)
                        0.0439    0.0008    9.8291 ^ u_records.queue_count[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.6291   clock uncertainty
                                  0.0000    9.6291   clock reconvergence pessimism
                                 -0.3482    9.2809   library setup time
                                            9.2809   data required time
    -------------------------------------------------------------------------------------
                                            9.2809   data required time
                                           -9.2264   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0545   slack (MET)

Hold, fast corner
-----------------

::

    Startpoint: u_readout.g_lane[1].sub_im[5]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sequencer.coil_list[48]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  135.3852    0.0428    0.0556    0.0556 ^ core_clk (in)
         2   70.1770    0.0343    0.0811    0.1367 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   56.4280    0.0273    0.0630    0.1997 ^ clkbuf_1_1_0_core_clk/X (sg13g2_buf_8)
         1   54.9912    0.0263    0.0587    0.2584 ^ clkbuf_2_3_0_core_clk/X (sg13g2_buf_8)
         2   83.1862    0.0363    0.0673    0.3257 ^ clkbuf_2_3_1_core_clk/X (sg13g2_buf_8)
         4  134.0184    0.0535    0.0768    0.4025 ^ clkbuf_3_7_0_core_clk/X (sg13g2_buf_8)
         1   10.7069    0.0366    0.0938    0.4963 ^ u_readout.u_root_gate.u_gate/GCLK (sg13g2_slgcp_1)
         4   84.1424    0.0368    0.0611    0.5574 ^ clkbuf_0_u_readout.g_lane[0].u_best_gate.clk/X (sg13g2_buf_8)
         2   37.5966    0.0217    0.0632    0.6206 ^ clkbuf_2_1_0_u_readout.g_lane[0].u_best_gate.clk/X (sg13g2_buf_8)
         4   50.5812    0.0251    0.0539    0.6745 ^ clkbuf_3_3__f_u_readout.g_lane[0].u_best_gate.clk/X (sg13g2_buf_8)
         1    2.1258    0.0158    0.0585    0.7330 ^ u_readout.g_lane[1].g_delayed.u_delay_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    4.6498    0.0265    0.2351    0.9681 ^ branch_delay_83/X (sg13g2_dlygate4sd3_1)
         1   11.2882    0.0198    0.0569    1.0250 ^ branch_drive_82/X (sg13g2_buf_4)
         4   87.0451    0.0372    0.0558    1.0808 ^ clkbuf_0_u_readout.g_lane[1].g_delayed.delay_clk/X (sg13g2_buf_8)
         2   31.3027    0.0200    0.0603    1.1411 ^ clkbuf_2_3_0_u_readout.g_lane[1].g_delayed.delay_clk/X (sg13g2_buf_8)
         6   42.5964    0.0223    0.0506    1.1917 ^ clkbuf_3_6__f_u_readout.g_lane[1].g_delayed.delay_clk/X (sg13g2_buf_8)
                        0.0226    0.0018    1.1935 ^ u_readout.g_lane[1].sub_im[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   50.0179    0.1122    0.1962    1.3897 v u_readout.g_lane[1].sub_im[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.1124    0.0034    1.3931 v u_sequencer.coil_list[48]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            1.3931   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1  135.3852    0.0428    0.0614    0.0614 ^ core_clk (in)
         2   70.1770    0.0343    0.0897    0.1511 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
         2   42.9007    0.0228    0.0671    0.2182 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_8)
         1   39.6988    0.0215    0.0607    0.2789 ^ clkbuf_2_1_0_core_clk/X (sg13g2_buf_8)
         2   45.5666    0.0232    0.0600    0.3389 ^ clkbuf_2_1_1_core_clk/X (sg13g2_buf_8)
         2   47.1719    0.0237    0.0601    0.3991 ^ clkbuf_3_3_0_core_clk/X (sg13g2_buf_8)
         1    3.8645    0.0198    0.0708    0.4699 ^ u_sequencer.u_active_gate.u_gate/GCLK (sg13g2_slgcp_1)
         1    2.1328    0.0129    0.0403    0.5102 ^ branch_delay_389/X (sg13g2_buf_1)
         1    3.2578    0.0235    0.2553    0.7655 ^ branch_delay_169/X (sg13g2_dlygate4sd3_1)
         1    5.7505    0.0290    0.2658    1.0313 ^ branch_delay_168/X (sg13g2_dlygate4sd3_1)
         1   12.7021    0.0207    0.0650    1.0964 ^ branch_drive_167/X (sg13g2_buf_4)
         2   33.0799    0.0195    0.0521    1.1485 ^ clkbuf_0_u_sequencer.active_clk/X (sg13g2_buf_8)
         8  118.1138    0.0844    0.1157    1.2642 ^ clock_split_clknet_0_u_sequencer_active_clk_0_1/X (sg13g2_buf_4)
         2   24.5538    0.0204    0.0839    1.3481 ^ clkbuf_4_14_0_u_sequencer.active_clk/X (sg13g2_buf_8)
         5   24.3698    0.0171    0.0502    1.3984 ^ clkbuf_5_29__f_u_sequencer.active_clk/X (sg13g2_buf_8)
                        0.0172    0.0019    1.4002 ^ u_sequencer.coil_list[48]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.4502   clock uncertainty
                                 -0.0144    1.4358   clock reconvergence pessimism
                                 -0.1113    1.3245   library hold time
                                            1.3245   data required time
    -------------------------------------------------------------------------------------
                                            1.3245   data required time
                                           -1.3931   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0685   slack (MET)
