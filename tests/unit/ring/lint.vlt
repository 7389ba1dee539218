`verilator_config
lint_off -rule UNUSEDPARAM -file "*cyanite_pkg.sv"
lint_off -rule BLKSEQ -file "*tb_ring.sv"
lint_off -rule PROCASSINIT -file "*tb_ring.sv"
lint_off -rule ZERODLY -file "*tb_ring.sv"
