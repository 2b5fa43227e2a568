Worst paths of both levels and across the slice ports
=====================================================

Each level was timed again in OpenSTA from its sign-off netlist and SPEF, with
the Liberty files, SDC and settings of sign-off's own timing session for the
mode and corner, read from the script that session left in its timing folder.
The SDC, SRAM and slice timing views read from this tree were checked against
the hashes in sign-off's report. The record reads the sign-off outputs of the
layouts of commit 89e7bf2 (``build/signoff/bws_slice`` and
``build/signoff/bws_top``) and is written by ``make worst-paths``
(``scripts/worst_paths.tcl``), which writes the report excerpts to its work
folder and this record from them. Setup is given at SS and hold at FF. Slacks
are in ps.

The SDC's port delays count from the register nearest the mean clock arrival,
which the SDC's helper finds without the layout's block masters (the SRAMs in
the slice, the slices in the top). The helper knows these only in openroad, in
which sign-off runs, so in OpenSTA they are taken from the level's flow
settings.

Worst slack against sign-off
----------------------------

========= ===== ====== =========== =============== ========== ==============
Level     Mode  Corner Setup, here Setup, sign-off Hold, here Hold, sign-off
========= ===== ====== =========== =============== ========== ==============
bws_slice func  SS     +64.128     +64.128         +33.582    +33.582
bws_slice func  FF     +319.118    +319.118        +10.729    +10.729
bws_slice shift SS     +7744.227   +7744.227       +33.582    +33.582
bws_slice shift FF     +7864.683   +7864.683       +10.729    +10.729
bws_top   func  SS     +66.743     +66.743         +31.897    +31.897
bws_top   func  FF     +269.802    +269.802        +13.334    +13.334
bws_top   shift SS     +930.269    +930.269        +31.897    +31.897
bws_top   shift FF     +964.964    +964.964        +13.334    +13.334
========= ===== ====== =========== =============== ========== ==============

Every worst slack equals sign-off's figure, which is given to 0.001 ps.

Worst paths of bws_slice
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - function
     - setup, SS
     - +64.1
     - ``g_lane[2].u_lane.element_2[3]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.v_middle[34]$_DFF_P_/D``
   * - function
     - hold, FF
     - +10.7
     - ``g_lane[2].u_lane.weight[0]$_DFF_P_/QN``
     - ``u_weight_buf.u_weight_ram_0.u_macro/wd_in[24]``
   * - shift
     - setup, SS
     - +7744.2
     - ``scan_in[1]``
     - ``u_link_tx_0.link_data[3]$_SDFF_PP0_/SI``
   * - shift
     - hold, FF
     - +10.7
     - ``g_lane[2].u_lane.weight[0]$_DFF_P_/QN``
     - ``u_weight_buf.u_weight_ram_0.u_macro/wd_in[24]``

Function mode, setup at SS. The data path of 866.0 ps over 26 stages limits
it, 49% of it in full-adder (FA) cells, and the capture clock arrives 26.8 ps
earlier than the launch clock.

::

                    34.6    1.0  184.3 ^ g_lane[2].u_lane.element_2[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         5    3.6   49.1   68.0  252.3 ^ g_lane[2].u_lane.element_2[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        15    8.4   80.2   51.4  303.7 v _29735_/Y (INVx1_ASAP7_75t_L)
         2    2.8   21.2   47.2  351.0 v _29736_/Y (AND2x2_ASAP7_75t_L)
                    28.8    1.3 1157.5 ^ g_lane[2].u_lane.v_middle[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -32.8 1114.4   library setup time
                                  64.1   slack (MET)

Function mode, hold at FF. The data path is 75.3 ps over 3 stages against 50.0
ps of hold time and 8.0 ps of uncertainty, and the capture clock arrives 17.9
ps later than the launch clock.

::

                    19.1    2.3   92.5 ^ g_lane[2].u_lane.weight[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3   16.3   39.1  131.6 ^ g_lane[2].u_lane.weight[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    1.0    7.1   18.8  150.4 ^ hold1614/Y (BUFx4_ASAP7_75t_R)
         2   10.2   31.0   10.3  160.8 v _21529_/Y (INVx2_ASAP7_75t_R)
                    15.4    2.4  110.4 ^ u_weight_buf.u_weight_ram_0.u_macro/clk (fakeram7_128x64)
                           50.0  157.1   library hold time
                                  10.7   slack (MET)

Shift mode, setup at SS. The input delay of 2000.0 ps, the budget outside the
level, is the largest term, ahead of 146.8 ps over 3 stages inside, and the
capture clock arrives 34.5 ps earlier than the clock at the input delay's
reference pin (clock gate u_interp.u_attitude_v_gate.u_icg on the launch
branch).

::

                    29.7    0.9  191.6 ^ u_interp.attitude_v[0][2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         2000.0 2191.6 ^ input external delay
         1   10.1   50.1   24.5 2216.1 ^ scan_in[1] (in)
         1    4.2   54.5   43.7 2259.9 v rebuffer1214/Y (INVx1_ASAP7_75t_R)
         1    7.2  116.8   73.6 2333.5 ^ rebuffer1215/Y (INVx1_ASAP7_75t_R)
                    28.3    0.9 10157.1 ^ u_link_tx_0.link_data[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -44.5 10082.6   library setup time
                                7744.2   slack (MET)

Shift mode, hold at FF. The path is the one of function mode.

Worst paths of bws_top
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - function
     - setup, SS
     - +66.7
     - ``scan_in[7]``
     - ``u_slice_7/scan_in[0]``
   * - function
     - hold, FF
     - +13.3
     - ``u_attitude.g_corr[4].u_q[20]$_SDFF_PP0_/QN``
     - ``u_attitude.g_corr[1].u_q[20]$_SDFF_PP0_/SI``
   * - shift
     - setup, SS
     - +930.3
     - ``core_rst_n``
     - ``u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D``
   * - shift
     - hold, FF
     - +13.3
     - ``u_attitude.g_corr[4].u_q[20]$_SDFF_PP0_/QN``
     - ``u_attitude.g_corr[1].u_q[20]$_SDFF_PP0_/SI``

Function mode, setup at SS. The input delay of 500.0 ps, the budget outside
the level, is the largest term, ahead of 221.2 ps over 8 stages inside, and
the capture clock arrives 177.0 ps earlier than the clock at the input delay's
reference pin (clock gate u_attitude.g_dir[5].u_gate_uv.u_icg on the launch
branch).

::

                    30.9    2.6  394.1 ^ u_attitude.g_dir[5].uv_q[31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          500.0  894.1 v input external delay
         1    6.5   31.4   52.6  977.1 v input83/Y (BUFx4_ASAP7_75t_R)
         1   13.1   16.6   25.8 1002.9 v rebuffer1115/Y (BUFx12f_ASAP7_75t_SL)
         1    8.4   14.3   32.0 1034.9 v rebuffer1117/Y (BUFx12f_ASAP7_75t_SL)
                    18.4    0.7 1217.1 ^ u_slice_7/core_clk (bws_slice)
                           -5.0 1182.1   library setup time
                                  66.7   slack (MET)

Function mode, hold at FF. The data path is 36.7 ps over 1 stage against 6.6
ps of hold time and 8.0 ps of uncertainty, and the capture clock arrives 30.7
ps later than the launch clock (clock gate u_attitude.g_corr[1].u_gate_u.u_icg
on the capture branch, clock gate u_attitude.g_corr[4].u_gate_u.u_icg on the
launch branch).

::

                    13.7    1.9  188.9 ^ u_attitude.g_corr[4].u_q[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3   16.3   36.6  225.5 v u_attitude.g_corr[4].u_q[20]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                    16.3    0.1  225.6 v u_attitude.g_corr[1].u_q[20]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                    16.0    2.1  219.6 ^ u_attitude.g_corr[1].u_q[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            6.6  212.2   library hold time
                                  13.3   slack (MET)

Shift mode, setup at SS. The path is bounded by set_max_delay 1000.0 ps and
takes 48.8 ps over 2 stages, 89% of it in buffers.

::

                            0.0    0.0 ^ input external delay
         1    1.7   16.6    3.9    3.9 ^ core_rst_n (in)
         3    5.1   30.0   43.6   47.5 ^ input1/Y (BUFx4_ASAP7_75t_R)
                    30.2    1.3   48.8 ^ u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                         1000.0 1000.0   max_delay
                          -20.9  979.1   library setup time
                                 930.3   slack (MET)

Shift mode, hold at FF. The path is the one of function mode.

Flat timing through the slice ports
-----------------------------------

The flat design joins the top's and the slices' sign-off netlists and SPEF
with the top's SDC for the mode, as the flat timing check reads them. Each
group's worst path is the worst through any of its pins on the eight slice
instances. Function mode covers every group, and shift the scan group.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - broadcast (``bc_*``)
     - function
     - setup, SS
     - +152.0
     - ``u_bcast.bc_wdata[27]$_SDFF_PP0_/QN``
     - ``u_slice_3/bc_wdata_q[27]$_DFF_P_/D``
   * - ``sc_start``
     - function
     - setup, SS
     - +221.7
     - ``u_slot_seq.sc_start$_SDFF_PP0_/QN``
     - ``u_slice_3/sc_start_q$_SDFF_PP0_/D``
   * - slice reset (``rst_n``)
     - function
     - setup, SS
     - +241.8
     - ``slice_rst_n[6]$_DFF_P_/QN``
     - ``u_slice_6/bc_valid_q$_SDFF_PP0_/D``
   * - read return (``rb_*``, ``st_overrun``)
     - function
     - setup, SS
     - +255.3
     - ``u_slice_3/u_cfg.rb_data[31]$_SDFF_PP0_/QN``
     - ``u_rb_collect.data_q[127]$_SDFF_PP0_/D``
   * - links (``link_*``)
     - function
     - setup, SS
     - +324.6
     - ``u_slice_4/u_link_tx_0.link_data[7]$_SDFF_PP0_/QN``
     - ``link_data[135]``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - function
     - setup, SS
     - +45.7
     - ``scan_in[7]``
     - ``u_slice_7/u_link_tx_0.link_valid$_SDFF_PP0_/SI``
   * - broadcast (``bc_*``)
     - function
     - hold, FF
     - +36.7
     - ``u_bcast.bc_wdata[6]$_SDFF_PP0_/QN``
     - ``u_slice_4/bc_wdata_q[6]$_DFF_P_/D``
   * - ``sc_start``
     - function
     - hold, FF
     - +58.6
     - ``u_slot_seq.sc_start$_SDFF_PP0_/QN``
     - ``u_slice_0/sc_start_q$_SDFF_PP0_/D``
   * - slice reset (``rst_n``)
     - function
     - hold, FF
     - +40.4
     - ``slice_rst_n[4]$_DFF_P_/QN``
     - ``u_slice_4/rst_pin_n$_DFF_P_/D``
   * - read return (``rb_*``, ``st_overrun``)
     - function
     - hold, FF
     - +52.3
     - ``u_slice_0/u_cfg.rb_data[5]$_SDFF_PP0_/QN``
     - ``u_rb_collect.data_q[5]$_SDFF_PP0_/D``
   * - links (``link_*``)
     - function
     - hold, FF
     - +59.0
     - ``u_slice_0/u_link_tx_2.link_valid$_SDFF_PP0_/QN``
     - ``link_valid[2]``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - function
     - hold, FF
     - +42.6
     - ``scan_in[4]``
     - ``u_slice_4/u_link_tx_0.link_valid$_SDFF_PP0_/SI``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - shift
     - setup, SS
     - +7545.7
     - ``scan_in[7]``
     - ``u_slice_7/u_link_tx_0.link_valid$_SDFF_PP0_/SI``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - shift
     - hold, FF
     - +42.6
     - ``scan_in[4]``
     - ``u_slice_4/u_link_tx_0.link_valid$_SDFF_PP0_/SI``

Broadcast (``bc_*``), function mode, setup at SS. The data path of 756.3 ps
over 16 stages limits it, 83% of it in buffers, and the capture clock arrives
40.9 ps earlier than the launch clock (clock gate u_bcast.u_gate_launch.u_icg
on the launch branch).

::

                    27.8    0.7  399.8 ^ u_bcast.bc_wdata[27]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.7   43.4   95.3  495.0 v u_bcast.bc_wdata[27]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         2   11.9   68.1   62.1 1032.9 ^ rebuffer1979/Y (BUFx3_ASAP7_75t_R)
         1    1.0   16.8   63.8 1096.7 ^ u_slice_3/input31/Y (BUFx4_ASAP7_75t_R)
                    27.4    0.8 1358.9 ^ u_slice_3/bc_wdata_q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -30.8 1308.1   library setup time
                                 152.0   slack (MET)

``sc_start``, function mode, setup at SS. The data path of 690.9 ps over 16
stages limits it, 79% of it in buffers, and the capture clock arrives 38.3 ps
earlier than the launch clock.

::

                    27.2    0.4  396.5 ^ u_slot_seq.sc_start$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.3   30.5   66.3  462.7 v u_slot_seq.sc_start$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    5.3   45.5   51.2  591.4 ^ load_slew3968/Y (BUFx2_ASAP7_75t_R)
         1    6.8   41.7   51.0  642.4 ^ load_slew3969/Y (BUFx3_ASAP7_75t_R)
                    28.8    2.1 1358.2 ^ u_slice_3/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                          -29.1 1309.1   library setup time
                                 221.7   slack (MET)

Slice reset (``rst_n``), function mode, setup at SS. The data path of 666.7 ps
over 12 stages limits it, 75% of it in buffers, and the capture clock arrives
42.3 ps earlier than the launch clock.

::

                    20.4    0.5  401.1 ^ slice_rst_n[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2   37.3   87.6  488.7 v slice_rst_n[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    9.4   56.0   66.4  784.5 ^ load_slew4052/Y (BUFx3_ASAP7_75t_R)
         1    8.0   67.4   71.6  856.1 ^ rebuffer1963/Y (BUFx2_ASAP7_75t_R)
                    29.0    2.3 1358.8 ^ u_slice_6/bc_valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -29.3 1309.5   library setup time
                                 241.8   slack (MET)

Read return (``rb_*``, ``st_overrun``), function mode, setup at SS. The data
path of 625.1 ps over 12 stages limits it, 75% of it in buffers, and the
capture clock arrives 64.9 ps earlier than the launch clock.

::

                    32.6    1.0  414.8 ^ u_slice_3/u_cfg.rb_data[31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2   37.4   92.1  506.8 v u_slice_3/u_cfg.rb_data[31]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    5.3   47.3   64.3  692.3 ^ load_slew3304/Y (BUFx2_ASAP7_75t_R)
         1    7.6   47.0   54.9  992.3 ^ rebuffer843/Y (BUFx3_ASAP7_75t_R)
                    18.9    0.6 1349.9 ^ u_rb_collect.data_q[127]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -34.8 1295.1   library setup time
                                 255.3   slack (MET)

Links (``link_*``), function mode, setup at SS. The output delay of 400.0 ps,
the budget outside the level, is the largest term, after 237.2 ps over 4
stages inside, and the clock at the output delay's reference pin arrives 8.2
ps earlier than the launch clock.

::

                    30.3    2.4  425.1 ^ u_slice_4/u_link_tx_0.link_data[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    3.1   62.9  106.4  531.5 ^ u_slice_4/u_link_tx_0.link_data[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    4.8   26.8   50.6  603.3 v u_slice_4/output76/Y (BUFx4_ASAP7_75t_R)
         1    6.3   29.9   58.0  661.3 v output157/Y (BUFx4_ASAP7_75t_R)
                    35.5    1.0 1416.9 ^ u_slice_0/g_lane[2].u_lane.u_term[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -400.0  986.9   output external delay
                                 324.6   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), function mode, setup at SS.
The input delay of 500.0 ps, the budget outside the level, is the largest
term, ahead of 338.5 ps over 10 stages inside, and the capture clock arrives
57.1 ps earlier than the clock at the input delay's reference pin.

::

                    35.5    1.0  416.9 ^ u_slice_0/g_lane[2].u_lane.u_term[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          500.0  916.9 v input external delay
         1    6.5   31.4   52.6  999.9 v input83/Y (BUFx4_ASAP7_75t_R)
         1    5.0   80.8   57.8 1189.5 ^ u_slice_7/rebuffer1212/Y (INVx1_ASAP7_75t_R)
         1    5.3   72.6   62.3 1251.8 v u_slice_7/rebuffer1213/Y (INVx1_ASAP7_75t_R)
                    29.6    0.6 1359.8 ^ u_slice_7/u_link_tx_0.link_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -28.7 1301.1   library setup time
                                  45.7   slack (MET)

Broadcast (``bc_*``), function mode, hold at FF. The data path is 98.3 ps over
5 stages against 7.6 ps of hold time and 8.0 ps of uncertainty, and the
capture clock arrives 55.6 ps later than the launch clock (clock gate
u_bcast.u_gate_launch.u_icg on the launch branch).

::

                    13.8    0.4  197.2 ^ u_bcast.bc_wdata[6]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
         2    1.2   14.0   39.6  236.8 ^ u_bcast.bc_wdata[6]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
         1    0.7    6.6   17.7  262.5 v u_slice_4/input40/Y (BUFx4_ASAP7_75t_R)
         1    0.5    6.4   16.5  279.0 v u_slice_4/hold1768/Y (BUFx4_ASAP7_75t_R)
                    20.0    2.0  252.8 ^ u_slice_4/bc_wdata_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            7.6  258.9   library hold time
                                  36.7   slack (MET)

``sc_start``, function mode, hold at FF. The data path is 98.6 ps over 5
stages against 1.8 ps of hold time and 8.0 ps of uncertainty, and the capture
clock arrives 39.8 ps later than the launch clock.

::

                    13.5    0.4  197.5 ^ u_slot_seq.sc_start$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2   14.0   30.7  228.3 ^ u_slot_seq.sc_start$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7    6.9   24.0  264.8 v u_slice_0/input46/Y (BUFx4_ASAP7_75t_R)
         1    3.4   12.6   16.2  281.0 v u_slice_0/_35387_/Y (AND2x2_ASAP7_75t_R)
                    20.0    2.9  237.3 ^ u_slice_0/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                            1.8  237.5   library hold time
                                  58.6   slack (MET)

Slice reset (``rst_n``), function mode, hold at FF. The data path is 94.0 ps
over 5 stages against 3.7 ps of hold time and 8.0 ps of uncertainty, and the
capture clock arrives 51.5 ps later than the launch clock.

::

                    10.3    0.3  198.2 ^ slice_rst_n[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3   16.2   36.8  235.1 ^ slice_rst_n[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         2    1.4    7.4   18.4  261.5 v u_slice_4/input45/Y (BUFx4_ASAP7_75t_R)
         2    3.2   11.8   15.8  277.3 v u_slice_4/hold1904/Y (BUFx2_ASAP7_75t_R)
                    20.4    3.3  249.7 ^ u_slice_4/rst_pin_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                            3.7  251.8   library hold time
                                  40.4   slack (MET)

Read return (``rb_*``, ``st_overrun``), function mode, hold at FF. The data
path is 76.6 ps over 4 stages against 3.3 ps of hold time and 8.0 ps of
uncertainty, and the capture clock arrives 22.7 ps later than the launch
clock.

::

                    17.0    1.5  207.4 ^ u_slice_0/u_cfg.rb_data[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2   15.9   38.3  245.7 ^ u_slice_0/u_cfg.rb_data[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    2.5    9.1   17.9  269.4 v u_slice_0/output110/Y (BUFx4_ASAP7_75t_R)
         1    0.9    5.6   14.6  283.9 v _11358_/Y (AND2x2_ASAP7_75t_R)
                    12.7    0.9  230.1 ^ u_rb_collect.data_q[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            3.3  231.8   library hold time
                                  52.3   slack (MET)

Links (``link_*``), function mode, hold at FF. The data path is 80.5 ps over 4
stages before a minimum output delay of 0.0 ps against 8.0 ps of uncertainty,
and the clock at the output delay's reference pin arrives 13.5 ps later than
the launch clock (clock gate u_slice_5/u_sweep.u_current_gate.u_icg on the
capture branch).

::

                    16.5    1.6  205.8 ^ u_slice_0/u_link_tx_2.link_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1   15.1   36.5  242.2 v u_slice_0/u_link_tx_2.link_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    0.8    6.7   16.1  265.2 ^ u_slice_0/output81/Y (BUFx4_ASAP7_75t_R)
         1    6.2   15.3   20.2  285.5 ^ output396/Y (BUFx4_ASAP7_75t_R)
                    15.2    1.2  219.3 ^ u_slice_5/u_sweep.pos_current[3][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  227.3   output external delay
                                  59.0   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), function mode, hold at FF.
The data path is 85.2 ps over 5 stages after a minimum input delay of 0.0 ps
against 4.3 ps of hold time and 8.0 ps of uncertainty, and the capture clock
arrives 30.3 ps later than the clock at the input delay's reference pin (clock
gate u_slice_5/u_sweep.u_current_gate.u_icg on the launch branch).

::

                    15.2    1.2  219.3 ^ u_slice_5/u_sweep.pos_current[3][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  219.3 v input external delay
         1    8.4   18.9   20.6  252.7 v input80/Y (BUFx4_ASAP7_75t_R)
         1    5.0   35.6   24.5  277.2 ^ u_slice_4/rebuffer1212/Y (INVx1_ASAP7_75t_R)
         1    5.3   36.0   24.0  301.2 v u_slice_4/rebuffer1213/Y (INVx1_ASAP7_75t_R)
                    20.2    0.9  249.6 ^ u_slice_4/u_link_tx_0.link_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            4.3  261.9   library hold time
                                  42.6   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), shift mode, setup at SS. The
path is the one of function mode.

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), shift mode, hold at FF. The
path is the one of function mode.

Flat timing in shift
--------------------

The levels' shift SDC holds ``test_mode`` at 1 by case analysis. In OpenSTA a
clock gate whose test enable is held at 1 passes no rising edge, because the
held condition of its conditional falling arc from CLK to GCLK turns off the
gate's unconditioned arc, which carries the rising edge. Every register behind
the gate then loses its active edge. Sign-off times these registers by its own
means. The arcs of gate ``u_attitude.g_corr[0].u_gate_u.u_icg`` with
``test_mode`` held at the port in the flat design are:

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 35.35:38.81
      v -> v 32.93:35.83
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 33.35:36.27
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 32.93:35.83

The flat check therefore moves the SDC's case analysis on ``test_mode`` to
every load of its net tree except the clock gates' test enables, before the
SDC measures its clock arrivals. In both netlists the tree reaches nothing but
the test enables, 486 of them (408 in the slices and 78 in the top), so the
case analysis holds no pin. At the test enables ``test_mode`` is timed as an
input at the ``core_clk`` edge for setup alone, because the tester sets it
before shift and holds it. Counted at SS in the flat design:

======================= ======== ==================== ===================
Flat design, SS         Function Shift, free at gates Shift, held at port
======================= ======== ==================== ===================
setup endpoints         96,203   96,689               44,563
unconstrained endpoints 2        2                    28,883
unclocked register pins 0        0                    0
======================= ======== ==================== ===================

Shift has 486 setup endpoints more than function mode, as many as the test
enables, which function mode holds at 0. With ``test_mode`` held at the port
52,126 endpoints lose their check, and ``check_setup -unclocked`` reports
none. The falling edge still reaches their clock pins. The 2 unconstrained
endpoints in function mode and with the gates free are the same
(``u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D``,
``u_ctl_bridge.u_sync_ctl_rst.stage$_DFF_P_/D``), and the flat check accepts
them only where set_max_delay bounds them. Register
``u_attitude.g_corr[0].u_q[0]$_SDFF_PP0_/D``, behind gate
``u_attitude.g_corr[0].u_gate_u.u_icg``, with the gates free:

::

      33.8 10303.0 ^ u_attitude.g_corr[0].u_gate_u.u_icg/GCLK (ICGx2_ASAP7_75t_R)
       2.0 10335.3 ^ u_attitude.g_corr[0].u_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           9414.4   slack (MET)

With ``test_mode`` held at the port the same report finds:

::

    No paths found.

The flat check in shift does not hold ``test_mode`` at the clock gates' test
enables as the levels do, and it cannot while the timer drops the gates'
rising edge. It times their setup from the port instead and cuts their hold.
Every other load of ``test_mode`` would be held, but there is none.

Not checked
-----------

``scan_en`` is held by case analysis in both modes, at 0 in function mode and
at 1 in shift, at both levels and in the flat design, so no path through the
slices' ``scan_en`` pins is timed. The scan group's paths run through
``scan_in`` and ``scan_out``. The typical corner of sign-off was not compared.
The sentence on each path is written by the generator from the largest term of
its report and names the clock skew where it is 5 ps or more.
