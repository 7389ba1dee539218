# ECO 1: the complement of the separator bit 0 that the grammar reads, at the registers of the head
# pair's two sources for each lane. The flops' QN carries the complement of the separator's bit 0,
# so each QN's logic readers take the kept complement of the new bit.
u_scope.skid_pair[332]$_DFF_P_:QN u_scope.close_sep0_n_skid_a
u_hold.out_piece[265]$_DFF_P_:QN u_scope.close_sep0_n_in_a
u_scope.skid_pair[671]$_DFF_P_:QN u_scope.close_sep0_n_skid_b
u_hold.out_piece[537]$_DFF_P_:QN u_scope.close_sep0_n_in_b
