# Change 2 spare assignment, written by eco/change2/assign.py from eco/change2/patch.txt
# spare master function gate x_um y_um pin=net ...
spare_c4_nand2 NAND2x1_ASAP7_75t_L NAND2 lane0_pair 16.254 110.835 A=_073153_ B=_075020_ Y=change2_lane0_pair
spare_c4_inv1 INVx2_ASAP7_75t_L INV lane0_top_low 15.336 110.835 A=_073159_ Y=change2_lane0_top_low
spare_c4_nor2 NOR2x1_ASAP7_75t_L NOR2 lane0_hit 16.578 110.835 A=change2_lane0_pair B=change2_lane0_top_low Y=change2_lane0_hit
spare_c4_inv0 INVx2_ASAP7_75t_L INV lane0_hit_low 15.120 110.835 A=change2_lane0_hit Y=change2_lane0_hit_low
spare_c9_nand2 NAND2x1_ASAP7_75t_L NAND2 lane1_pair 41.850 87.075 A=_073170_ B=_073590_ Y=change2_lane1_pair
spare_c3_inv1 INVx2_ASAP7_75t_L INV lane1_top_low 15.336 87.075 A=_073166_ Y=change2_lane1_top_low
spare_c3_nor2 NOR2x1_ASAP7_75t_L NOR2 lane1_hit 16.578 87.075 A=change2_lane1_pair B=change2_lane1_top_low Y=change2_lane1_hit
spare_c10_inv0 INVx2_ASAP7_75t_L INV lane1_hit_low 40.716 110.835 A=change2_lane1_hit Y=change2_lane1_hit_low
spare_c3_aoi22 AOI22x1_ASAP7_75t_L NAND2 lane2_pair 17.010 87.075 A1=_073146_ A2=_073580_ Y=change2_lane2_pair
spare_c2_nand2 NAND2x1_ASAP7_75t_L INV lane2_top_low 16.254 63.045 A=_073143_ B=_073143_ Y=change2_lane2_top_low
spare_c10_nor2 NOR2x1_ASAP7_75t_L NOR2 lane2_hit 42.174 110.835 A=change2_lane2_pair B=change2_lane2_top_low Y=change2_lane2_hit
spare_c9_inv0 INVx2_ASAP7_75t_L INV lane2_hit_low 40.716 87.075 A=change2_lane2_hit Y=change2_lane2_hit_low
spare_c3_nand2 NAND2x1_ASAP7_75t_L NAND2 lane3_pair 16.254 87.075 A=_073135_ B=_073585_ Y=change2_lane3_pair
spare_c2_nor2 NOR2x1_ASAP7_75t_L INV lane3_top_low 16.578 63.045 A=_073132_ B=_073132_ Y=change2_lane3_top_low
spare_c7_nor2 NOR2x1_ASAP7_75t_L NOR2 lane3_hit 42.174 39.015 A=change2_lane3_pair B=change2_lane3_top_low Y=change2_lane3_hit
spare_c9_inv1 INVx2_ASAP7_75t_L INV lane3_hit_low 40.932 87.075 A=change2_lane3_hit Y=change2_lane3_hit_low
spare_c4_aoi22 AOI22x1_ASAP7_75t_L MUXI choice0 17.010 110.835 A1=change2_lane0_hit B1=change2_lane0_hit_low A2=_014358_ B2=change2_zero_suppress_low Y=change2_choice0
spare_c3_inv0 INVx2_ASAP7_75t_L INV value1 15.120 87.075 A=_013906_ Y=change2_value1
spare_c3_oai22 OAI22x1_ASAP7_75t_L MUXI choice1_low 17.550 87.075 B1=change2_lane1_hit A1=change2_lane1_hit_low A2=change2_value1 B2=change2_choice0 Y=change2_choice1_low
spare_c10_aoi22 AOI22x1_ASAP7_75t_L MUXI choice2 42.606 110.835 A1=change2_lane2_hit B1=change2_lane2_hit_low A2=_013580_ B2=change2_choice1_low Y=change2_choice2
spare_c7_inv0 INVx2_ASAP7_75t_L INV value3 40.716 39.015 A=_013094_ Y=change2_value3
spare_c7_aoi22 AOI22x1_ASAP7_75t_L MUXI choice3_low 42.606 39.015 A1=change2_lane3_hit B1=change2_lane3_hit_low A2=change2_value3 B2=change2_choice2 Y=change2_choice3_low
spare_c9_nor2 NOR2x1_ASAP7_75t_L NOR2 zero_suppress_next 42.174 87.075 A=net6888 B=change2_choice3_low Y=change2_zero_suppress_next
spare_c3_dff1 DFFHQNx1_ASAP7_75t_L DFF zero_suppress_low 20.088 87.075 D=change2_zero_suppress_next QN=change2_zero_suppress_low
spare_c14_buf1 BUFx4_ASAP7_75t_L BUF zero_suppress_east1 67.095 63.045 A=change2_zero_suppress_low Y=change2_zero_suppress_east1
spare_c24_buf1 BUFx4_ASAP7_75t_L BUF zero_suppress_east2 118.287 39.015 A=change2_zero_suppress_east1 Y=change2_zero_suppress_east2
spare_c33_buf1 BUFx4_ASAP7_75t_L BUF zero_suppress_east3 169.425 63.045 A=change2_zero_suppress_east2 Y=change2_zero_suppress_east3
spare_c43_aoi22 AOI22x1_ASAP7_75t_L NAND2 cluster_low01 221.724 39.015 A1=_014647_ A2=_014646_ Y=change2_cluster_low01
spare_c43_nand2 NAND2x1_ASAP7_75t_L NAND2 cluster_low23 220.968 39.015 A=_014645_ B=_014644_ Y=change2_cluster_low23
spare_c43_nor2 NOR2x1_ASAP7_75t_L NOR2 cluster_zero03 221.292 39.015 A=change2_cluster_low01 B=change2_cluster_low23 Y=change2_cluster_zero03
spare_c42_nand2 NAND2x1_ASAP7_75t_L NAND2 first_word_low 220.968 15.255 A=change2_cluster_zero03 B=_016517_ Y=change2_first_word_low
spare_c43_inv0 INVx2_ASAP7_75t_L INV first_word 219.834 39.015 A=change2_first_word_low Y=change2_first_word
spare_c43_oai22 OAI22x1_ASAP7_75t_L MUXI event_value 222.264 39.015 B1=change2_first_word A1=change2_first_word_low A2=change2_zero_suppress_east3 B2=change2_event_zero_suppress_low Y=change2_event_value
spare_c43_inv1 INVx2_ASAP7_75t_L INV event_value_low 220.050 39.015 A=change2_event_value Y=change2_event_value_low
spare_c37_nor2 NOR2x1_ASAP7_75t_L NOR2 event_zero_suppress_next 195.696 39.015 A=net6875 B=change2_event_value_low Y=change2_event_zero_suppress_next
spare_c44_dff0 DFFHQNx1_ASAP7_75t_L DFF event_zero_suppress_low 223.722 63.045 D=change2_event_zero_suppress_next QN=change2_event_zero_suppress_low
spare_c39_nor2 NOR2x1_ASAP7_75t_L NOR2 suppress 195.696 87.075 A=_016518_ B=change2_event_value_low Y=change2_suppress
spare_c45_inv0 INVx2_ASAP7_75t_L INV valid_next_old_low 219.834 87.075 A=_018502_ Y=change2_valid_next_old_low
spare_c45_nor2 NOR2x1_ASAP7_75t_L NOR2 valid_next 221.292 87.075 A=change2_valid_next_old_low B=change2_suppress Y=change2_valid_next
rewire u_feature.stage_valid[20]$_SDFF_PN0_ D change2_valid_next
# tapped _013094_ _013580_ _013906_ _014358_ _014644_ _014645_ _014646_ _014647_ _016517_ _016518_ _018502_ _073132_ _073135_ _073143_ _073146_ _073153_ _073159_ _073166_ _073170_ _073580_ _073585_ _073590_ _075020_ net6875 net6888
# covering _000123_ _000142_ _000645_ _001704_ _001708_ _001721_ _001820_ _001886_ _001926_ _001929_ _002589_ _002822_ _006842_ _013575_ _013899_ _013916_ _014580_ _015442_ _016359_ _017541_ _019029_ _019189_ _019217_ _019583_ _019776_ _024913_ _025601_ _025850_ _026137_ _028378_ _028394_ _028443_ _035009_ _035021_ _035280_ _035861_ _035901_ _036013_ _036081_ _037623_ _037648_ _037650_ _037663_ _037858_ _050631_ _067898_ _067900_ _069489_ _069503_ _070867_ _070870_ _070926_ _070930_ _070934_ _074071_ _075570_ _076336_ _076338_ _076344_ _076380_ _076395_ _076477_ _076483_ _076504_ _086060_ _086130_ net1371 net1514 net1980 net1982 net2111 net2171 net2411 net4862 net5268 net5294 net5317 net6085 net6093 net6157 net6173 net6176 net6226 net6232 net6529 net6546 net6679 net6684 net6750 net6883 net6899 net6902 net6925 net6942 net6959 {gen_bank\[0\].u_queue.lane_word\[175\]} {gen_bank\[3\].u_bank.u_regfile_b.read_data\[10\]} {gen_bank\[4\].u_bank.update_word\[66\]} {gen_bank\[4\].u_bank.update_word\[75\]} {gen_bank\[5\].u_bank.u_regfile_a.read_data\[25\]} {gen_bank\[5\].u_bank.u_regfile_a.read_data\[27\]} {gen_bank\[5\].u_bank.u_regfile_a.read_data\[6\]} {gen_bank\[7\].u_bank.s_sum\[87\]} {gen_bank\[7\].u_bank.update_word\[103\]} {gen_lane\[1\].u_lane.l1_energy\[10\]}
