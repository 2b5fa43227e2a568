Worst paths of both levels and across the slice ports
=====================================================

Each level was timed again in OpenSTA from its sign-off netlist and SPEF, with
the Liberty files, SDC and settings of sign-off's own timing session for the
mode and corner, read from the script that session left in its timing folder.
The SDC, SRAM and slice timing views read from this tree were checked against
the hashes in sign-off's report. The record reads the sign-off outputs of the
layouts of commit a2f6fb2 (``signoff/bws_slice`` and ``signoff/bws_top`` in
that run's build folder) and is written by ``make worst-paths``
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
bws_slice func  SS     +65.635     +65.635         +34.567    +34.567
bws_slice func  FF     +289.961    +289.961        +13.975    +13.975
bws_slice shift SS     +7688.803   +7688.802       +34.567    +34.567
bws_slice shift FF     +7839.960   +7839.960       +13.975    +13.975
bws_top   func  SS     +69.926     +69.926         +35.215    +35.215
bws_top   func  FF     +260.493    +260.493        +13.585    +13.585
bws_top   shift SS     +935.677    +935.677        +35.215    +35.215
bws_top   shift FF     +968.472    +968.472        +13.585    +13.585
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
     - +65.6
     - ``g_lane[1].u_lane.u_middle[0]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_term[23]$_DFF_P_/D``
   * - function
     - hold, FF
     - +14.0
     - ``u_cfg.track_addr[7]$_DFF_P_/QN``
     - ``u_track_ram.u_macro/addr_in[7]``
   * - shift
     - setup, SS
     - +7688.8
     - ``rst_n``
     - ``sc_start_q$_SDFF_PP0_/D``
   * - shift
     - hold, FF
     - +14.0
     - ``u_cfg.track_addr[7]$_DFF_P_/QN``
     - ``u_track_ram.u_macro/addr_in[7]``

Function mode, setup at SS. The data path of 867.0 ps over 30 stages limits
it, 62% of it in full-adder (FA) cells, and the capture clock arrives 28.9 ps
earlier than the launch clock.

::

                    31.8    0.7  212.9 ^ g_lane[1].u_lane.u_middle[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         3    2.0   33.6   59.1  271.9 ^ g_lane[1].u_lane.u_middle[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         1    1.9   90.0   39.8  887.2 ^ _24250_/CON (FAx1_ASAP7_75t_L)
         1    1.2   85.4   40.8  953.7 ^ _24259_/CON (FAx1_ASAP7_75t_L)
                    28.5    1.2 1184.0 ^ g_lane[1].u_lane.u_term[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -31.4 1145.6   library setup time
                                  65.6   slack (MET)

Function mode, hold at FF. The data path is 61.2 ps over 2 stages against 50.0
ps of hold time and 8.0 ps of uncertainty.

::

                    17.7    1.7  110.9 ^ u_cfg.track_addr[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1   15.2   38.1  149.0 ^ u_cfg.track_addr[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    7.2   41.2   20.1  169.1 v _21754_/Y (INVx1_ASAP7_75t_R)
                    31.5    3.0  172.1 v u_track_ram.u_macro/addr_in[7] (fakeram_256x64)
                    15.4    2.5  110.9 ^ u_track_ram.u_macro/clk (fakeram_256x64)
                           50.0  158.1   library hold time
                                  14.0   slack (MET)

Shift mode, setup at SS. The input delay of 2000.0 ps, the budget outside the
level, is the largest term, ahead of 219.1 ps over 6 stages inside, and the
capture clock arrives 30.5 ps earlier than the clock at the input delay's
reference pin (clock gate u_interp.u_operand_u_gate.u_icg on the launch
branch).

::

                    37.4    1.9  213.6 ^ u_interp.operand_u_chain[0][28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         2000.0 2213.6 v input external delay
         1    0.5   14.8   40.5 2255.6 v input45/Y (BUFx4_ASAP7_75t_R)
         3    3.6   62.7   56.6 2312.2 v hold1468/Y (HB1xp67_ASAP7_75t_R)
         1    2.5   22.5   55.3 2367.5 v _35387_/Y (AND2x2_ASAP7_75t_R)
                    27.5    1.3 10183.1 ^ sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                          -31.6 10121.5   library setup time
                                7688.8   slack (MET)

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
     - +69.9
     - ``scan_in[3]``
     - ``u_slice_3/scan_in[0]``
   * - function
     - hold, FF
     - +13.6
     - ``scan_in[0]``
     - ``u_slice_0/scan_in[0]``
   * - shift
     - setup, SS
     - +935.7
     - ``core_rst_n``
     - ``u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D``
   * - shift
     - hold, FF
     - +13.6
     - ``scan_in[0]``
     - ``u_slice_0/scan_in[0]``

Function mode, setup at SS. The input delay of 500.0 ps, the budget outside
the level, is the largest term, ahead of 175.2 ps over 7 stages inside, and
the capture clock arrives 256.2 ps earlier than the clock at the input delay's
reference pin (clock gate u_attitude.g_dir[5].u_gate_w.u_icg on the launch
branch).

::

                    18.7    1.3  501.0 ^ u_attitude.g_dir[5].w_q[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          500.0 1001.0 v input external delay
         1   11.2   16.2   31.4 1087.9 v rebuffer1105/Y (BUFx12f_ASAP7_75t_SL)
         1   13.2   16.3   27.1 1115.0 v rebuffer1711/Y (BUFx12f_ASAP7_75t_SL)
         1   11.1   16.0   31.1 1146.1 v rebuffer1715/Y (BUFx12f_ASAP7_75t_SL)
                    24.0    2.0 1244.8 ^ u_slice_3/core_clk (bws_slice)
                           31.3 1246.1   library setup time
                                  69.9   slack (MET)

Function mode, hold at FF. The data path is 14.4 ps over 2 stages after a
minimum input delay of 0.0 ps against 78.5 ps of hold time and 8.0 ps of
uncertainty, and the capture clock arrives 85.6 ps earlier than the clock at
the input delay's reference pin (clock gate
u_slot_seq.g_knot[3].u_gate_knot.u_icg on the launch branch).

::

                    12.9    1.8  245.2 ^ u_slot_seq.g_knot[3].knot_q[12]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  245.2 v input external delay
         1    2.7    9.1    2.5  247.7 v scan_in[0] (in)
         1    7.2    7.2   11.1  258.8 v input76/Y (BUFx12f_ASAP7_75t_L)
                     7.5    0.8  259.6 v u_slice_0/scan_in[0] (bws_slice)
                    30.7    1.8  159.6 ^ u_slice_0/core_clk (bws_slice)
                           78.5  246.0   library hold time
                                  13.6   slack (MET)

Shift mode, setup at SS. The path is bounded by set_max_delay 1000.0 ps and
takes 45.9 ps over 2 stages, 89% of it in buffers.

::

                            0.0    0.0 ^ input external delay
         1    1.9   17.4    4.7    4.7 ^ core_rst_n (in)
         3    3.5   23.3   40.9   45.7 ^ input1/Y (BUFx4_ASAP7_75t_R)
                    23.3    0.3   45.9 ^ u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                         1000.0 1000.0   max_delay
                          -18.4  981.6   library setup time
                                 935.7   slack (MET)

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
     - +171.3
     - ``u_bcast.bc_addr[8]$_SDFF_PP0_/QN``
     - ``u_slice_7/bc_addr_q[8]$_DFF_P_/D``
   * - ``sc_start``
     - function
     - setup, SS
     - +216.7
     - ``u_slot_seq.sc_start$_SDFF_PP0_/QN``
     - ``u_slice_7/sc_start_q$_SDFF_PP0_/D``
   * - slice reset (``rst_n``)
     - function
     - setup, SS
     - +195.0
     - ``slice_rst_n[7]$_DFF_P_/QN``
     - ``u_slice_7/sc_start_q$_SDFF_PP0_/D``
   * - read return (``rb_*``, ``st_overrun``)
     - function
     - setup, SS
     - +271.1
     - ``u_slice_2/u_cfg.rb_data[21]$_SDFF_PP0_/QN``
     - ``u_rb_collect.data_q[85]$_SDFF_PP0_/D``
   * - links (``link_*``)
     - function
     - setup, SS
     - +247.9
     - ``u_slice_4/u_link_tx_3.link_data[4]$_SDFF_PP0_/QN``
     - ``link_data[156]``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - function
     - setup, SS
     - +92.8
     - ``scan_in[3]``
     - ``u_slice_3/u_cfg.g_set[0].knot_value[20]$_SDFF_PP0_/SI``
   * - broadcast (``bc_*``)
     - function
     - hold, FF
     - +60.7
     - ``u_bcast.bc_wdata[19]$_SDFF_PP0_/QN``
     - ``u_slice_0/bc_wdata_q[19]$_DFF_P_/D``
   * - ``sc_start``
     - function
     - hold, FF
     - +85.5
     - ``u_slot_seq.sc_start$_SDFF_PP0_/QN``
     - ``u_slice_0/sc_start_q$_SDFF_PP0_/D``
   * - slice reset (``rst_n``)
     - function
     - hold, FF
     - +73.6
     - ``slice_rst_n[0]$_DFF_P_/QN``
     - ``u_slice_0/rst_pin_n$_DFF_P_/D``
   * - read return (``rb_*``, ``st_overrun``)
     - function
     - hold, FF
     - +75.0
     - ``u_slice_4/u_cfg.rb_data[29]$_SDFF_PP0_/QN``
     - ``u_rb_collect.data_q[157]$_SDFF_PP0_/D``
   * - links (``link_*``)
     - function
     - hold, FF
     - +73.8
     - ``u_slice_2/u_link_tx_2.link_data[0]$_SDFF_PP0_/QN``
     - ``link_data[80]``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - function
     - hold, FF
     - +19.5
     - ``scan_in[0]``
     - ``u_slice_0/u_cfg.g_set[0].knot_value[20]$_SDFF_PP0_/SI``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - shift
     - setup, SS
     - +7592.8
     - ``scan_in[3]``
     - ``u_slice_3/u_cfg.g_set[0].knot_value[20]$_SDFF_PP0_/SI``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - shift
     - hold, FF
     - +19.5
     - ``scan_in[0]``
     - ``u_slice_0/u_cfg.g_set[0].knot_value[20]$_SDFF_PP0_/SI``

Broadcast (``bc_*``), function mode, setup at SS. The data path of 706.3 ps
over 15 stages limits it, 67% of it in buffers, and the capture clock arrives
80.6 ps earlier than the launch clock (clock gate u_bcast.u_gate_launch.u_icg
on the launch branch).

::

                    28.2    0.5  498.1 ^ u_bcast.bc_addr[8]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.2   50.1   98.0  596.1 ^ u_bcast.bc_addr[8]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         2   12.8   23.4   59.2  747.2 v load_slew3644/Y (BUFx12f_ASAP7_75t_R)
         1    0.4   23.7   77.0 1168.8 v u_slice_7/hold1465/Y (HB3xp67_ASAP7_75t_R)
                    21.0    0.6 1417.5 ^ u_slice_7/bc_addr_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -22.5 1375.8   library setup time
                                 171.3   slack (MET)

``sc_start``, function mode, setup at SS. The data path of 643.5 ps over 16
stages limits it, 69% of it in buffers, and the capture clock arrives 88.9 ps
earlier than the launch clock.

::

                    29.6    0.2  499.5 ^ u_slot_seq.sc_start$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
         2    2.7   26.8   80.0  579.4 ^ u_slot_seq.sc_start$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_R)
         1    4.7   17.2   49.0  993.4 v load_slew3977/Y (BUFx6f_ASAP7_75t_R)
         1    0.6   15.1   47.4 1040.8 v u_slice_7/input46/Y (BUFx4_ASAP7_75t_R)
                    27.5    1.3 1410.6 ^ u_slice_7/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                          -31.6 1359.8   library setup time
                                 216.7   slack (MET)

Slice reset (``rst_n``), function mode, setup at SS. The data path of 664.4 ps
over 15 stages limits it, 55% of it in buffers, and the capture clock arrives
89.7 ps earlier than the launch clock.

::

                    22.4    0.3  500.3 ^ slice_rst_n[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.4   53.2   97.9  598.2 ^ slice_rst_n[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         3    3.6   62.7   56.6 1044.2 v u_slice_7/hold1468/Y (HB1xp67_ASAP7_75t_R)
         1    2.5   22.5   55.3 1099.5 v u_slice_7/_35387_/Y (AND2x2_ASAP7_75t_R)
                    27.5    1.3 1410.6 ^ u_slice_7/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                          -31.6 1359.8   library setup time
                                 195.0   slack (MET)

Read return (``rb_*``, ``st_overrun``), function mode, setup at SS. The data
path of 642.6 ps over 11 stages limits it, 75% of it in buffers, and the
capture clock arrives 36.1 ps earlier than the launch clock.

::

                    34.8    1.5  474.2 ^ u_slice_2/u_cfg.rb_data[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.5   40.6   95.6  569.9 v u_slice_2/u_cfg.rb_data[21]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    7.8   65.6   68.1  953.5 ^ rebuffer700/Y (BUFx2_ASAP7_75t_R)
         1    7.4   62.4   69.8 1023.2 ^ load_slew2990/Y (BUFx2_ASAP7_75t_R)
                    27.2    0.8 1438.1 ^ u_rb_collect.data_q[85]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -30.9 1387.9   library setup time
                                 271.1   slack (MET)

Links (``link_*``), function mode, setup at SS. The output delay of 400.0 ps,
the budget outside the level, is the largest term, after 322.6 ps over 7
stages inside.

::

                    26.4    2.3  476.0 ^ u_slice_4/u_link_tx_3.link_data[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    4.1   77.5  112.3  588.4 ^ u_slice_4/u_link_tx_3.link_data[4]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    0.9   15.7   44.2  655.5 v u_slice_4/output67/Y (BUFx4_ASAP7_75t_R)
         1    6.2   29.0   51.7  798.0 v output180/Y (BUFx4_ASAP7_75t_R)
                    30.7    0.6 1476.5 ^ u_slice_1/g_lane[0].u_lane.u_high[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -400.0 1046.5   output external delay
                                 247.9   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), function mode, setup at SS.
The input delay of 500.0 ps, the budget outside the level, is the largest
term, ahead of 293.1 ps over 9 stages inside, and the capture clock arrives
65.6 ps earlier than the clock at the input delay's reference pin (clock gate
u_slice_3/u_cfg.g_set[0].u_knot_gate.u_icg on the capture branch).

::

                    30.7    0.6  476.5 ^ u_slice_1/g_lane[0].u_lane.u_high[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          500.0  976.5 v input external delay
         1   11.2   16.2   31.4 1063.4 v rebuffer1105/Y (BUFx12f_ASAP7_75t_SL)
         1    0.5   24.5   84.9 1233.0 v u_slice_3/hold1456/Y (HB3xp67_ASAP7_75t_R)
         1    0.7   17.2   36.5 1269.5 v u_slice_3/hold1704/Y (HB1xp67_ASAP7_75t_R)
                    17.8    1.4 1410.9 ^ u_slice_3/u_cfg.g_set[0].knot_value[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -18.5 1362.3   library setup time
                                  92.8   slack (MET)

Broadcast (``bc_*``), function mode, hold at FF. The data path is 98.4 ps over
4 stages against 4.5 ps of hold time and 8.0 ps of uncertainty, and the
capture clock arrives 36.3 ps later than the launch clock (clock gate
u_bcast.u_gate_launch.u_icg on the launch branch).

::

                    14.9    0.8  243.8 ^ u_bcast.bc_wdata[19]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
         2    3.6   12.3   29.7  273.5 ^ u_bcast.bc_wdata[19]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
         1    0.7    6.7   20.6  300.6 v u_slice_0/input22/Y (BUFx4_ASAP7_75t_R)
         1    0.6   13.9   41.6  342.2 v u_slice_0/hold1450/Y (HB4xp67_ASAP7_75t_R)
                    19.5    1.0  280.1 ^ u_slice_0/bc_wdata_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            4.5  281.5   library hold time
                                  60.7   slack (MET)

``sc_start``, function mode, hold at FF. The data path is 115.8 ps over 7
stages against 0.9 ps of hold time and 8.0 ps of uncertainty, and the capture
clock arrives 32.6 ps later than the launch clock.

::

                    14.1    0.1  246.9 ^ u_slot_seq.sc_start$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
         2    2.4   11.8   34.5  281.4 ^ u_slot_seq.sc_start$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_R)
         1    0.5    6.4   21.1  321.2 v u_slice_0/input46/Y (BUFx4_ASAP7_75t_R)
         1    2.5   10.2   15.0  336.2 v u_slice_0/_35387_/Y (AND2x2_ASAP7_75t_R)
                    18.7    1.9  279.5 ^ u_slice_0/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                            0.9  277.2   library hold time
                                  85.5   slack (MET)

Slice reset (``rst_n``), function mode, hold at FF. The data path is 109.3 ps
over 5 stages against 6.6 ps of hold time and 8.0 ps of uncertainty, and the
capture clock arrives 32.2 ps later than the launch clock.

::

                    14.1    0.3  247.3 ^ slice_rst_n[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.5   17.8   38.8  286.1 ^ slice_rst_n[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         3    3.5   30.0   23.0  337.5 v u_slice_0/hold1468/Y (HB1xp67_ASAP7_75t_R)
         1    0.6    5.8   19.0  356.5 v u_slice_0/hold1663/Y (BUFx2_ASAP7_75t_R)
                    18.7    1.9  279.5 ^ u_slice_0/rst_pin_n$_DFF_P_/CLK (SDFHx3_ASAP7_75t_SL)
                            6.6  282.9   library hold time
                                  73.6   slack (MET)

Read return (``rb_*``, ``st_overrun``), function mode, hold at FF. The data
path is 114.6 ps over 6 stages against 4.6 ps of hold time and 8.0 ps of
uncertainty, and the capture clock arrives 38.2 ps later than the launch
clock.

::

                    16.0    0.7  243.4 ^ u_slice_4/u_cfg.rb_data[29]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    3.0   27.2   44.4  287.9 ^ u_slice_4/u_cfg.rb_data[29]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    4.9   13.6   19.7  315.0 v u_slice_4/output104/Y (BUFx4_ASAP7_75t_R)
         1    0.5    5.0   17.9  332.9 v _11510_/Y (AND2x2_ASAP7_75t_R)
                    15.9    0.8  281.6 ^ u_rb_collect.data_q[157]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            4.6  283.0   library hold time
                                  75.0   slack (MET)

Links (``link_*``), function mode, hold at FF. The data path is 80.5 ps over 4
stages before a minimum output delay of 0.0 ps against 8.0 ps of uncertainty.

::

                    14.1    1.5  249.8 ^ u_slice_2/u_link_tx_2.link_data[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2   15.9   36.4  286.2 v u_slice_2/u_link_tx_2.link_data[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    1.1    7.1   16.3  309.2 ^ u_slice_2/output54/Y (BUFx4_ASAP7_75t_R)
         1    6.1   14.9   20.5  329.7 ^ output352/Y (BUFx4_ASAP7_75t_R)
                    14.1    1.2  248.5 ^ u_slice_2/u_sweep.pos_current[2][18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  256.5   output external delay
                                  73.8   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), function mode, hold at FF.
The data path is 63.4 ps over 4 stages after a minimum input delay of 0.0 ps
against 7.2 ps of hold time and 8.0 ps of uncertainty, and the capture clock
arrives 28.8 ps later than the clock at the input delay's reference pin (clock
gate u_slice_0/u_cfg.g_set[0].u_knot_gate.u_icg on the capture branch, clock
gate u_slice_2/u_sweep.u_current_gate.u_icg on the launch branch).

::

                    14.1    1.2  248.5 ^ u_slice_2/u_sweep.pos_current[2][18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  248.5 v input external delay
         1    7.0    6.3   10.4  261.4 v input76/Y (BUFx12f_ASAP7_75t_L)
         1    0.4   10.3   36.2  297.5 v u_slice_0/hold1456/Y (HB3xp67_ASAP7_75t_R)
         1    0.6    8.1   14.3  311.9 v u_slice_0/hold1704/Y (HB1xp67_ASAP7_75t_R)
                    13.2    2.1  277.3 ^ u_slice_0/u_cfg.g_set[0].knot_value[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            7.2  292.5   library hold time
                                  19.5   slack (MET)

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
      ^ -> ^ 33.69:36.77
      v -> v 31.77:34.37
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 32.18:34.81
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 31.77:34.37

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
setup endpoints         96,203   96,689               46,530
unconstrained endpoints 2        2                    28,883
unclocked register pins 0        0                    0
======================= ======== ==================== ===================

Shift has 486 setup endpoints more than function mode, as many as the test
enables, which function mode holds at 0. With ``test_mode`` held at the port
50,159 endpoints lose their check, and ``check_setup -unclocked`` reports
none. The falling edge still reaches their clock pins. The 2 unconstrained
endpoints in function mode and with the gates free are the same
(``u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D``,
``u_ctl_bridge.u_sync_ctl_rst.stage$_DFF_P_/D``), and the flat check accepts
them only where set_max_delay bounds them. Register
``u_attitude.g_corr[0].u_q[0]$_SDFF_PP0_/D``, behind gate
``u_attitude.g_corr[0].u_gate_u.u_icg``, with the gates free:

::

      32.8 10404.9 ^ u_attitude.g_corr[0].u_gate_u.u_icg/GCLK (ICGx2_ASAP7_75t_R)
       2.0 10436.0 ^ u_attitude.g_corr[0].u_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           9408.8   slack (MET)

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
