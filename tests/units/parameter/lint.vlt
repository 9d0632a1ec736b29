`verilator_config

lint_off -rule UNUSEDSIGNAL -file "*/rtl/param_interpolator.sv" -match "*'by_1'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/param_interpolator.sv" -match "*'step_product'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/parameter_unit.sv" -match "*'log_difference'*"
