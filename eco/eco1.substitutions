# Lane a: bit 0 of the separator that its grammar reads, at the registers of the head pair's two
# sources. The flops' QN carries the complement of the bit.
u_scope.skid_pair[332]$_DFF_P_:QN !u_scope.close_sep_skid[0]
u_hold.out_piece[265]$_DFF_P_:QN !u_scope.close_sep_in[0]
