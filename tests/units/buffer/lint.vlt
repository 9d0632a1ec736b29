`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule BLKSEQ -file "*/buffer_tb.sv"
lint_off -rule PROCASSINIT -file "*/buffer_tb.sv"
lint_off -rule SYNCASYNCNET -file "*/buffer_tb.sv"
