# written by flow/eco2.tcl: link, group, spare, master, function, then each pin and its net
0 17 spare_17_4 AND2x2_ASAP7_75t_R high A=_06763_ B=_06762_ Y=eco2_link0_high
0 17 spare_17_2 NAND2x1_ASAP7_75t_R below A=eco2_link0_high B=_06761_ Y=eco2_link0_below
0 17 spare_17_9 AO22x1_ASAP7_75t_R gain1 A1=_06760_ A2=eco2_link0_below B1=_06760_ B2=eco2_link0_below Y=eco2_link0_gain1_capped
0 17 spare_17_8 OAI21x1_ASAP7_75t_R gain0_n A1=_06759_ A2=_06759_ B=eco2_link0_below Y=eco2_link0_gain0_capped_n
0 17 spare_17_0 INVx1_ASAP7_75t_R gain0 A=eco2_link0_gain0_capped_n Y=eco2_link0_gain0_capped
1 0 spare_0_4 AND2x2_ASAP7_75t_R high A=_06793_ B=_06792_ Y=eco2_link1_high
1 0 spare_0_2 NAND2x1_ASAP7_75t_R below A=eco2_link1_high B=_06791_ Y=eco2_link1_below
1 0 spare_0_9 AO22x1_ASAP7_75t_R gain1 A1=_06790_ A2=eco2_link1_below B1=_06790_ B2=eco2_link1_below Y=eco2_link1_gain1_capped
1 0 spare_0_8 OAI21x1_ASAP7_75t_R gain0_n A1=_06789_ A2=_06789_ B=eco2_link1_below Y=eco2_link1_gain0_capped_n
1 0 spare_0_0 INVx1_ASAP7_75t_R gain0 A=eco2_link1_gain0_capped_n Y=eco2_link1_gain0_capped
2 11 spare_11_4 AND2x2_ASAP7_75t_R high A=_06823_ B=_06822_ Y=eco2_link2_high
2 11 spare_11_2 NAND2x1_ASAP7_75t_R below A=eco2_link2_high B=_06821_ Y=eco2_link2_below
2 11 spare_11_9 AO22x1_ASAP7_75t_R gain1 A1=_06820_ A2=eco2_link2_below B1=_06820_ B2=eco2_link2_below Y=eco2_link2_gain1_capped
2 11 spare_11_8 OAI21x1_ASAP7_75t_R gain0_n A1=_06819_ A2=_06819_ B=eco2_link2_below Y=eco2_link2_gain0_capped_n
2 11 spare_11_0 INVx1_ASAP7_75t_R gain0 A=eco2_link2_gain0_capped_n Y=eco2_link2_gain0_capped
3 5 spare_5_4 AND2x2_ASAP7_75t_R high A=_06853_ B=net2204 Y=eco2_link3_high
3 5 spare_5_2 NAND2x1_ASAP7_75t_R below A=eco2_link3_high B=_06851_ Y=eco2_link3_below
3 5 spare_5_9 AO22x1_ASAP7_75t_R gain1 A1=_06850_ A2=eco2_link3_below B1=_06850_ B2=eco2_link3_below Y=eco2_link3_gain1_capped
3 5 spare_5_8 OAI21x1_ASAP7_75t_R gain0_n A1=_06849_ A2=_06849_ B=eco2_link3_below Y=eco2_link3_gain0_capped_n
3 5 spare_5_0 INVx1_ASAP7_75t_R gain0 A=eco2_link3_gain0_capped_n Y=eco2_link3_gain0_capped
