`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule BLKSEQ -file "*/buffer_tb.sv"
lint_off -rule PROCASSINIT -file "*/buffer_tb.sv"
lint_off -rule SYNCASYNCNET -file "*/buffer_tb.sv"
lint_off -rule UNOPTFLAT -file "*/rtl/engine_sum.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/engine_sum.sv"
lint_off -rule VARHIDDEN -file "*/rtl/engine_adder.sv"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/boxcar.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/boxcar.sv" -match "*lb_tag*"
