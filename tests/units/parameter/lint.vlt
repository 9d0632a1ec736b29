`verilator_config

lint_off -rule UNUSEDSIGNAL -file "*/rtl/param_interpolator.sv" -match "*'by_1'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/param_interpolator.sv" -match "*'interpolated'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/parameter_unit.sv" -match "*'log_difference'*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/param*.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/engine_sum.sv"
lint_off -rule UNOPTFLAT -file "*/rtl/engine_sum.sv"
