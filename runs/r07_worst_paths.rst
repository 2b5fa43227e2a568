Worst paths of both levels and across the slice ports
=====================================================

Each level was timed again in OpenSTA from its sign-off netlist and SPEF, with
the Liberty files, SDC and settings of sign-off's own timing session for the
mode and corner, read from the script that session left in its timing folder.
The SDC, SRAM and slice timing views read from this tree were checked against
the hashes in sign-off's report. The record reads the sign-off outputs of the
layouts of commit 7503f77 (``build/signoff/bws_slice`` and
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
bws_top   func  SS     +78.163     +78.163         +34.552    +34.552
bws_top   func  FF     +274.819    +274.819        +10.004    +10.004
bws_top   shift SS     +930.226    +930.226        +34.552    +34.552
bws_top   shift FF     +964.606    +964.606        +10.004    +10.004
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
     - +78.2
     - ``u_attitude.operand_b[0]$_SDFF_PP0_/QN``
     - ``u_attitude.part_low[31]$_SDFF_PP0_/D``
   * - function
     - hold, FF
     - +10.0
     - ``scan_in[8]``
     - ``u_axi_slave.s_axi_rdata[21]$_SDFF_PP0_/SI``
   * - shift
     - setup, SS
     - +930.2
     - ``core_rst_n``
     - ``u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D``
   * - shift
     - hold, FF
     - +10.0
     - ``scan_in[8]``
     - ``u_axi_slave.s_axi_rdata[21]$_SDFF_PP0_/SI``

Function mode, setup at SS. The data path of 863.9 ps over 28 stages limits
it, 27% of it in full-adder (FA) cells, and the capture clock arrives 53.6 ps
earlier than the launch clock.

::

                    34.7    1.5  399.9 ^ u_attitude.operand_b[0]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
         6    4.6   47.1   87.4  487.3 v u_attitude.operand_b[0]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
        12    7.3   49.6   46.5  562.5 ^ load_slew3852/Y (BUFx2_ASAP7_75t_L)
         1    2.0   87.5   50.3  699.7 ^ _09644_/CON (FAx1_ASAP7_75t_R)
                    29.1    0.7 1346.3 ^ u_attitude.part_low[31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -20.4 1341.9   library setup time
                                  78.2   slack (MET)

Function mode, hold at FF. The data path is 44.4 ps over 3 stages after a
minimum input delay of 0.0 ps against 0.8 ps of hold time and 8.0 ps of
uncertainty, and the capture clock arrives 25.6 ps later than the clock at the
input delay's reference pin (clock gate u_axi_slave.u_gate_ar.u_icg on the
launch branch, clock gate u_axi_slave.u_gate_r.u_icg on the capture branch).

::

                     7.8    0.4  199.8 ^ u_axi_slave.read_addr[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  199.8 v input external delay
         1    0.5    4.6   11.8  212.3 v hold5134/Y (BUFx2_ASAP7_75t_R)
         1   13.3   23.9   22.6  234.9 v max_length1807/Y (BUFx4_ASAP7_75t_R)
                    38.3    9.3  244.2 v u_axi_slave.s_axi_rdata[21]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                     9.2    0.3  225.4 ^ u_axi_slave.s_axi_rdata[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            0.8  234.2   library hold time
                                  10.0   slack (MET)

Shift mode, setup at SS. The path is bounded by set_max_delay 1000.0 ps and
takes 48.9 ps over 2 stages, 89% of it in buffers.

::

                            0.0    0.0 ^ input external delay
         1    1.8   17.2    4.4    4.4 ^ core_rst_n (in)
         3    4.8   29.0   43.3   47.7 ^ input1/Y (BUFx4_ASAP7_75t_R)
                    29.2    1.2   48.9 ^ u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                         1000.0 1000.0   max_delay
                          -20.9  979.1   library setup time
                                 930.2   slack (MET)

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
     - +166.6
     - ``u_bcast.bc_wdata[21]$_SDFF_PP0_/QN``
     - ``u_slice_3/bc_wdata_q[21]$_DFF_P_/D``
   * - ``sc_start``
     - function
     - setup, SS
     - +224.7
     - ``u_slot_seq.sc_start$_SDFF_PP0_/QN``
     - ``u_slice_3/sc_start_q$_SDFF_PP0_/D``
   * - slice reset (``rst_n``)
     - function
     - setup, SS
     - +206.4
     - ``slice_rst_n[3]$_DFF_P_/QN``
     - ``u_slice_3/bc_valid_q$_SDFF_PP0_/D``
   * - read return (``rb_*``, ``st_overrun``)
     - function
     - setup, SS
     - +261.5
     - ``u_slice_3/u_cfg.rb_data[1]$_SDFF_PP0_/QN``
     - ``u_rb_collect.data_q[97]$_SDFF_PP0_/D``
   * - links (``link_*``)
     - function
     - setup, SS
     - +326.4
     - ``u_slice_4/u_link_tx_0.link_data[7]$_SDFF_PP0_/QN``
     - ``link_data[135]``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - function
     - setup, SS
     - +58.4
     - ``scan_in[3]``
     - ``u_slice_3/u_link_tx_0.link_valid$_SDFF_PP0_/SI``
   * - broadcast (``bc_*``)
     - function
     - hold, FF
     - +27.8
     - ``u_bcast.bc_wdata[23]$_SDFF_PP0_/QN``
     - ``u_slice_4/bc_wdata_q[23]$_DFF_P_/D``
   * - ``sc_start``
     - function
     - hold, FF
     - +60.7
     - ``u_slot_seq.sc_start$_SDFF_PP0_/QN``
     - ``u_slice_4/sc_start_q$_SDFF_PP0_/D``
   * - slice reset (``rst_n``)
     - function
     - hold, FF
     - +43.6
     - ``slice_rst_n[4]$_DFF_P_/QN``
     - ``u_slice_4/rst_pin_n$_DFF_P_/D``
   * - read return (``rb_*``, ``st_overrun``)
     - function
     - hold, FF
     - +67.7
     - ``u_slice_4/u_cfg.rb_data[19]$_SDFF_PP0_/QN``
     - ``u_rb_collect.data_q[147]$_SDFF_PP0_/D``
   * - links (``link_*``)
     - function
     - hold, FF
     - +60.1
     - ``u_slice_0/u_link_tx_2.link_valid$_SDFF_PP0_/QN``
     - ``link_valid[2]``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - function
     - hold, FF
     - +42.1
     - ``scan_in[0]``
     - ``u_slice_0/u_link_tx_0.link_valid$_SDFF_PP0_/SI``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - shift
     - setup, SS
     - +7558.4
     - ``scan_in[3]``
     - ``u_slice_3/u_link_tx_0.link_valid$_SDFF_PP0_/SI``
   * - scan (``scan_in*``, ``scan_out*``, ``scan_en``)
     - shift
     - hold, FF
     - +42.1
     - ``scan_in[0]``
     - ``u_slice_0/u_link_tx_0.link_valid$_SDFF_PP0_/SI``

Broadcast (``bc_*``), function mode, setup at SS. The data path of 742.7 ps
over 17 stages limits it, 85% of it in buffers, and the capture clock arrives
40.4 ps earlier than the launch clock (clock gate u_bcast.u_gate_launch.u_icg
on the launch branch).

::

                    23.3    0.4  404.7 ^ u_bcast.bc_wdata[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3   38.6   89.7  494.4 v u_bcast.bc_wdata[21]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    5.9   50.0   53.0  594.3 ^ load_slew3948/Y (BUFx2_ASAP7_75t_R)
         1    6.0   50.8   62.0  781.7 ^ load_slew4190/Y (BUFx2_ASAP7_75t_R)
                    27.4    0.8 1364.3 ^ u_slice_3/bc_wdata_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -30.8 1314.0   library setup time
                                 166.6   slack (MET)

``sc_start``, function mode, setup at SS. The data path of 685.4 ps over 16
stages limits it, 78% of it in buffers, and the capture clock arrives 41.3 ps
earlier than the launch clock.

::

                    30.0    0.6  404.9 ^ u_slot_seq.sc_start$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3   38.1   91.8  496.7 v u_slot_seq.sc_start$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    6.9   42.2   51.0  599.1 ^ load_slew3917/Y (BUFx3_ASAP7_75t_R)
         1    3.7   34.4   51.0  650.1 ^ rebuffer1140/Y (BUFx2_ASAP7_75t_R)
                    28.8    2.1 1363.6 ^ u_slice_3/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                          -29.1 1315.0   library setup time
                                 224.7   slack (MET)

Slice reset (``rst_n``), function mode, setup at SS. The data path of 706.1 ps
over 16 stages limits it, 79% of it in buffers, and the capture clock arrives
38.8 ps earlier than the launch clock.

::

                    30.3    1.1  402.6 ^ slice_rst_n[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.6   41.8   94.9  497.5 v slice_rst_n[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    8.4   35.5   56.2  644.4 ^ load_slew3922/Y (BUFx5_ASAP7_75t_R)
         1    4.9   43.7   53.2  697.6 ^ rebuffer1157/Y (BUFx2_ASAP7_75t_R)
                    29.0    2.3 1363.8 ^ u_slice_3/bc_valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -29.3 1315.1   library setup time
                                 206.4   slack (MET)

Read return (``rb_*``, ``st_overrun``), function mode, setup at SS. The data
path of 620.2 ps over 12 stages limits it, 72% of it in buffers, and the
capture clock arrives 67.2 ps earlier than the launch clock.

::

                    33.4    2.8  419.3 ^ u_slice_3/u_cfg.rb_data[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.9   55.7  108.3  527.6 v u_slice_3/u_cfg.rb_data[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1   10.3   51.5   55.9  609.8 ^ u_slice_3/output94/Y (BUFx4_ASAP7_75t_R)
         1    6.4   54.1   67.1  676.9 ^ rebuffer730/Y (BUFx2_ASAP7_75t_R)
                    25.6    1.1 1352.1 ^ u_rb_collect.data_q[97]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -31.6 1301.0   library setup time
                                 261.5   slack (MET)

Links (``link_*``), function mode, setup at SS. The output delay of 400.0 ps,
the budget outside the level, is the largest term, after 237.4 ps over 4
stages inside, and the clock at the output delay's reference pin arrives 6.3
ps earlier than the launch clock.

::

                    30.3    2.4  433.2 ^ u_slice_4/u_link_tx_0.link_data[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    3.1   62.9  106.4  539.7 ^ u_slice_4/u_link_tx_0.link_data[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    4.9   26.9   50.7  611.5 v u_slice_4/output76/Y (BUFx4_ASAP7_75t_R)
         1    6.3   29.8   58.1  669.6 v output157/Y (BUFx4_ASAP7_75t_R)
                    35.6    1.5 1426.9 ^ u_slice_7/g_lane[3].u_lane.u_middle[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -400.0  996.9   output external delay
                                 326.4   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), function mode, setup at SS.
The input delay of 500.0 ps, the budget outside the level, is the largest
term, ahead of 320.4 ps over 8 stages inside, and the capture clock arrives
62.5 ps earlier than the clock at the input delay's reference pin.

::

                    35.6    1.5  426.9 ^ u_slice_7/g_lane[3].u_lane.u_middle[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          500.0  926.9 v input external delay
         1    5.1   27.9   57.8 1003.1 v input79/Y (BUFx4_ASAP7_75t_R)
         1    5.0   80.4   54.2 1181.4 ^ u_slice_3/rebuffer1212/Y (INVx1_ASAP7_75t_R)
         1    5.3   72.5   62.2 1243.6 v u_slice_3/rebuffer1213/Y (INVx1_ASAP7_75t_R)
                    29.6    0.6 1364.4 ^ u_slice_3/u_link_tx_0.link_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -28.7 1305.7   library setup time
                                  58.4   slack (MET)

Broadcast (``bc_*``), function mode, hold at FF. The data path is 89.2 ps over
5 stages against 6.8 ps of hold time and 8.0 ps of uncertainty, and the
capture clock arrives 56.6 ps later than the launch clock (clock gate
u_bcast.u_gate_launch.u_icg on the launch branch).

::

                    11.7    0.3  197.2 ^ u_bcast.bc_wdata[23]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
         2    3.2   11.8   28.7  225.9 ^ u_bcast.bc_wdata[23]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
         1    0.7    6.8   26.1  258.3 v u_slice_4/input27/Y (BUFx4_ASAP7_75t_R)
         1    0.6    6.6   16.1  286.4 v u_slice_4/hold1821/Y (BUFx4_ASAP7_75t_R)
                    18.6    0.9  253.8 ^ u_slice_4/bc_wdata_q[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            6.8  258.6   library hold time
                                  27.8   slack (MET)

``sc_start``, function mode, hold at FF. The data path is 112.8 ps over 6
stages against 1.8 ps of hold time and 8.0 ps of uncertainty, and the capture
clock arrives 52.3 ps later than the launch clock.

::

                    14.7    0.5  200.7 ^ u_slot_seq.sc_start$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2   15.9   37.8  238.5 ^ u_slot_seq.sc_start$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    0.7    6.7   22.7  282.3 v u_slice_4/input46/Y (BUFx4_ASAP7_75t_R)
         1    3.4   12.6   16.1  298.5 v u_slice_4/_35387_/Y (AND2x2_ASAP7_75t_R)
                    20.0    2.9  253.0 ^ u_slice_4/sc_start_q$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                            1.8  252.8   library hold time
                                  60.7   slack (MET)

Slice reset (``rst_n``), function mode, hold at FF. The data path is 96.5 ps
over 5 stages against 3.7 ps of hold time and 8.0 ps of uncertainty, and the
capture clock arrives 51.1 ps later than the launch clock.

::

                    14.2    0.3  202.2 ^ slice_rst_n[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2   15.9   37.6  239.8 ^ slice_rst_n[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         2    1.4    7.4   19.0  268.0 v u_slice_4/input45/Y (BUFx4_ASAP7_75t_R)
         2    3.2   11.8   15.8  283.8 v u_slice_4/hold1904/Y (BUFx2_ASAP7_75t_R)
                    20.4    3.3  253.3 ^ u_slice_4/rst_pin_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                            3.7  255.1   library hold time
                                  43.6   slack (MET)

Read return (``rb_*``, ``st_overrun``), function mode, hold at FF. The data
path is 81.5 ps over 4 stages against 6.0 ps of hold time and 8.0 ps of
uncertainty, and the capture clock arrives 9.7 ps later than the launch clock.

::

                    17.1    1.3  222.8 ^ u_slice_4/u_cfg.rb_data[19]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1   14.8   37.7  260.4 ^ u_slice_4/u_cfg.rb_data[19]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    5.7   14.4   19.7  285.8 v u_slice_4/output93/Y (BUFx4_ASAP7_75t_R)
         1    0.6    5.2   18.5  304.2 v _11500_/Y (AND2x2_ASAP7_75t_R)
                    16.9    0.8  232.5 ^ u_rb_collect.data_q[147]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            6.0  236.5   library hold time
                                  67.7   slack (MET)

Links (``link_*``), function mode, hold at FF. The data path is 80.6 ps over 4
stages before a minimum output delay of 0.0 ps against 8.0 ps of uncertainty,
and the clock at the output delay's reference pin arrives 12.4 ps later than
the launch clock (clock gate u_slice_2/u_interp.u_operand_u_gate.u_icg on the
capture branch).

::

                    16.5    1.6  210.8 ^ u_slice_0/u_link_tx_2.link_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1   15.1   36.5  247.3 v u_slice_0/u_link_tx_2.link_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    0.9    6.9   16.2  270.4 ^ u_slice_0/output81/Y (BUFx4_ASAP7_75t_R)
         1    6.1   14.9   20.4  290.7 ^ output396/Y (BUFx4_ASAP7_75t_R)
                    18.3    2.0  223.2 ^ u_slice_2/u_interp.operand_u_chain[5][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  231.2   output external delay
                                  60.1   slack (MET)

Scan (``scan_in*``, ``scan_out*``, ``scan_en``), function mode, hold at FF.
The data path is 74.3 ps over 4 stages after a minimum input delay of 0.0 ps
against 4.3 ps of hold time and 8.0 ps of uncertainty, and the capture clock
arrives 19.9 ps later than the clock at the input delay's reference pin (clock
gate u_slice_2/u_interp.u_operand_u_gate.u_icg on the launch branch).

::

                    18.3    2.0  223.2 ^ u_slice_2/u_interp.operand_u_chain[5][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  223.2 v input external delay
         1    8.5   19.2   21.2  245.3 v input76/Y (BUFx4_ASAP7_75t_R)
         1    5.0   35.8   24.8  270.2 ^ u_slice_0/rebuffer1212/Y (INVx1_ASAP7_75t_R)
         1    5.3   36.0   24.1  294.2 v u_slice_0/rebuffer1213/Y (INVx1_ASAP7_75t_R)
                    20.2    0.9  243.1 ^ u_slice_0/u_link_tx_0.link_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            4.3  255.4   library hold time
                                  42.1   slack (MET)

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
      ^ -> ^ 34.40:37.91
      v -> v 32.39:35.51
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 32.80:35.94
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 32.39:35.51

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
setup endpoints         96,203   96,689               44,560
unconstrained endpoints 2        2                    28,883
unclocked register pins 0        0                    0
======================= ======== ==================== ===================

Shift has 486 setup endpoints more than function mode, as many as the test
enables, which function mode holds at 0. With ``test_mode`` held at the port
52,129 endpoints lose their check, and ``check_setup -unclocked`` reports
none. The falling edge still reaches their clock pins. The 2 unconstrained
endpoints in function mode and with the gates free are the same
(``u_ctl_bridge.u_sync_core_rst.stage$_DFF_P_/D``,
``u_ctl_bridge.u_sync_ctl_rst.stage$_DFF_P_/D``), and the flat check accepts
them only where set_max_delay bounds them. Register
``u_attitude.g_corr[0].u_q[0]$_SDFF_PP0_/D``, behind gate
``u_attitude.g_corr[0].u_gate_u.u_icg``, with the gates free:

::

      33.2 10310.0 ^ u_attitude.g_corr[0].u_gate_u.u_icg/GCLK (ICGx2_ASAP7_75t_R)
       1.9 10341.4 ^ u_attitude.g_corr[0].u_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           9405.8   slack (MET)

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
