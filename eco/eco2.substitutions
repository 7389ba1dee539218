# ECO 2: the binary64 lane takes integers too. The pick and the pair hold read whole_2 of each lane
# through an inverter, which is turned to the new convert term, so that whole_2 reads as zero there.
u_number.g_lane[0].u_lane.whole_2$_DFF_P_:QN u_number.g_lane[0].u_lane.convert_2
u_number.g_lane[1].u_lane.whole_2$_DFF_P_:QN u_number.g_lane[1].u_lane.convert_2
# The exponent units of the window take the 32nd digit of an integer from a new stage 1 flop
u_number.g_lane[0].u_lane.exponent_1[0]$_DFF_P_:QN !u_number.g_lane[0].u_lane.exponent_units
u_number.g_lane[1].u_lane.exponent_1[0]$_DFF_P_:QN !u_number.g_lane[1].u_lane.exponent_units
# Stage 10: an integer beyond int64 carries low and high together, and the zero and low select of
# the result reads low without it.
u_number.low_9$_DFF_P_:QN !u_number.low_number
