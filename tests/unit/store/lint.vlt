`verilator_config
lint_off -rule UNUSEDPARAM -file "*cyanite_pkg.sv"
lint_off -rule DECLFILENAME -file "*ICGx1_ASAP7_75t_R.sv"
lint_off -rule DECLFILENAME -file "*tb_store.sv"
lint_off -rule BLKSEQ -file "*tb_store.sv"
lint_off -rule PROCASSINIT -file "*tb_store.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb_store.sv"
lint_off -rule WIDTHTRUNC -file "*tb_store.sv"
lint_off -rule WIDTHEXPAND -file "*tb_store.sv"
