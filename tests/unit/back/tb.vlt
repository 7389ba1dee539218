`verilator_config
lint_off -rule UNUSEDPARAM -file "*cyanite_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*back_pkg.sv"
lint_off -rule BLKSEQ -file "*tb_back.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb_back.sv"
lint_off -rule DECLFILENAME -file "*ICGx1_ASAP7_75t_R.sv"
lint_off -rule MULTIDRIVEN -file "*tb_back.sv"
lint_off -rule PROCASSINIT -file "*tb_back.sv"
lint_off -rule INITIALDLY -file "*tb_back.sv"
