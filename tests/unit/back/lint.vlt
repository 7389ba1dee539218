`verilator_config
lint_off -rule UNUSEDPARAM -file "*cyanite_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*back_pkg.sv"
