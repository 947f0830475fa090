# Change 2 gate list
#
# Lines: 'register NAME INSTANCE' names the low output (QN) of an existing
# register, 'cube NAME LANE LITERALS' an existing net of the lane's address
# decode (v is config_valid, aN config_address[N]), 'reset NAME' the internal
# reset (high), 'input NAME INSTANCE PIN' the net on an existing pin, and
# 'gate NAME FUNCTION INPUTS' a spare. MUXI takes the select, its complement
# and the two data inputs and gives the inverted choice. DFF gives the low
# output. 'rewire INSTANCE PIN NAME' moves an existing pin to a new net.

# Address 34 decode, one set for each lane
cube lane0_top 0 v ~a8 ~a9
cube lane0_middle 0 ~a4 a5 ~a6 ~a7
cube lane0_bottom 0 ~a0 a1 ~a2 ~a3
cube lane1_top 1 v ~a2 ~a3 ~a8 ~a9
cube lane1_middle 1 ~a4 a5 ~a6 ~a7
cube lane1_bottom 1 ~a0 a1
cube lane2_top 2 v ~a2 ~a3 ~a8 ~a9
cube lane2_middle 2 ~a4 a5 ~a6 ~a7
cube lane2_bottom 2 ~a0 a1
cube lane3_top 3 v ~a2 ~a3 ~a8 ~a9
cube lane3_middle 3 ~a4 a5 ~a6 ~a7
cube lane3_bottom 3 ~a0 a1

gate lane0_pair NAND2 lane0_middle lane0_bottom
gate lane0_top_low INV lane0_top
gate lane0_hit NOR2 lane0_pair lane0_top_low
gate lane0_hit_low INV lane0_hit
gate lane1_pair NAND2 lane1_middle lane1_bottom
gate lane1_top_low INV lane1_top
gate lane1_hit NOR2 lane1_pair lane1_top_low
gate lane1_hit_low INV lane1_hit
gate lane2_pair NAND2 lane2_middle lane2_bottom
gate lane2_top_low INV lane2_top
gate lane2_hit NOR2 lane2_pair lane2_top_low
gate lane2_hit_low INV lane2_hit
gate lane3_pair NAND2 lane3_middle lane3_bottom
gate lane3_top_low INV lane3_top
gate lane3_hit NOR2 lane3_pair lane3_top_low
gate lane3_hit_low INV lane3_hit

# Highest lane wins: lane 0's choice first, lane 3's last, with the data
# polarity alternating along the chain
register value0_low gen_lane[0].u_lane.config_value[0]$_DFF_P_
register value1_low gen_lane[1].u_lane.config_value[0]$_DFF_P_
register value2_low gen_lane[2].u_lane.config_value[0]$_DFF_P_
register value3_low gen_lane[3].u_lane.config_value[0]$_DFF_P_
reset reset

gate choice0 MUXI lane0_hit lane0_hit_low value0_low zero_suppress_low
gate value1 INV value1_low
gate choice1_low MUXI lane1_hit lane1_hit_low value1 choice0
gate choice2 MUXI lane2_hit lane2_hit_low value2_low choice1_low
gate value3 INV value3_low
gate choice3_low MUXI lane3_hit lane3_hit_low value3 choice2
gate zero_suppress_next NOR2 reset choice3_low
gate zero_suppress_low DFF zero_suppress_next

# Carry the register to the output stage
gate zero_suppress_east1 BUF zero_suppress_low
gate zero_suppress_east2 BUF zero_suppress_east1
gate zero_suppress_east3 BUF zero_suppress_east2

# First word of an event: cluster 0 in the output stage
register cluster0_low u_feature.sideband_last[34]$_DFF_P_
register cluster1_low u_feature.sideband_last[35]$_DFF_P_
register cluster2_low u_feature.sideband_last[36]$_DFF_P_
register cluster3_low u_feature.sideband_last[37]$_DFF_P_
register cluster4_low u_feature.sideband_last[38]$_DFF_P_
gate cluster_low01 NAND2 cluster0_low cluster1_low
gate cluster_low23 NAND2 cluster2_low cluster3_low
gate cluster_zero03 NOR2 cluster_low01 cluster_low23
gate first_word_low NAND2 cluster_zero03 cluster4_low
gate first_word INV first_word_low

# The event's value: the register's with cluster 0, the held copy after it
gate event_value MUXI first_word first_word_low zero_suppress_east3 event_zero_suppress_low
gate event_value_low INV event_value
gate event_zero_suppress_next NOR2 reset event_value_low
gate event_zero_suppress_low DFF event_zero_suppress_next

# Hold the port valid low with an empty cluster's word
register empty_low u_feature.sideband_last[0]$_DFF_P_
input valid_next_old u_feature.stage_valid[20]$_SDFF_PN0_ D
gate suppress NOR2 empty_low event_value_low
gate valid_next_old_low INV valid_next_old
gate valid_next NOR2 valid_next_old_low suppress
rewire u_feature.stage_valid[20]$_SDFF_PN0_ D valid_next
