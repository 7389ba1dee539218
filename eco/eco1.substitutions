# ECO 1: the separator bit that the close check reads, at the registers of the head pair's two
# sources for each lane. The flops' QN carries the complement of the separator's bit 0.
u_scope.skid_pair[332]$_DFF_P_:QN !u_scope.close_sep_skid_a[0]
u_hold.out_piece[265]$_DFF_P_:QN !u_scope.close_sep_in_a[0]
u_scope.skid_pair[671]$_DFF_P_:QN !u_scope.close_sep_skid_b[0]
u_hold.out_piece[537]$_DFF_P_:QN !u_scope.close_sep_in_b[0]
