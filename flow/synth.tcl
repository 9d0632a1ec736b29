set top $::env(TOP)
set std_lib $::env(SLOW_STD_LIB)
set out $::env(SYNTH_OUT)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# READ
yosys read_liberty -lib $std_lib
foreach lib $::env(SLOW_MACRO_LIBS) { yosys read_liberty -lib $lib }
yosys read_slang --keep-hierarchy --top $top -G ENGINES=$::env(ENGINES) {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top
# Keep every SRAM even where the logic reads none of its outputs, so that a missing one shows in the floorplan.
yosys setattr -set keep 1 t:RM_IHPSG13_*

# GENERIC
# Assertions and prints are for simulation only.
yosys chformal -remove
yosys delete t:\$print
yosys synth -top $top -run :fine
yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*
yosys synth -top $top -run fine:check
yosys select -assert-none t:\$_DLATCH_* t:\$_DLATCHSR_* t:\$_SR_*

# CLOCK GATES
# Fine-grained gates get SCE tied low here; the scan stage moves it to scan_en.
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# MAPPING
# Every flip-flop takes its register's name while its output is still the RTL's wire: mapping stores a register that
# resets to 1 inverted, and ABC then folds the inverter into the readers, so that naming after mapping leaves such
# flip-flops with synthesis names and the comparison with the RTL without partners.
# splitnets adds its wires in the order of their memory addresses, which changes from one run to the next. Sorted
# by name, every synthesis of the same inputs writes the same netlist.
yosys splitnets
yosys sort
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys dfflibmap -liberty $std_lib {*}$dont_use
yosys opt -purge
set constr [file rootname $out].abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
# The script leaves out ABC's buffering step. Its buffers only double the cell
# count here, and placement repair buffers against real wires later.
yosys abc -D $::env(ABC_PERIOD_PS) -constr $constr -liberty $std_lib {*}$dont_use -script $::env(ABC_SCRIPT)
yosys opt_clean -purge
yosys select -assert-none t:\$*

# REPORTS BY UNIT
set libs [list -liberty $std_lib]
foreach lib $::env(SLOW_MACRO_LIBS) { lappend libs -liberty $lib }
yosys tee -q -o [file rootname $out].stat.json stat -json {*}$libs
yosys tee -q -o [file rootname $out].stat.txt stat {*}$libs

# FLAT NETLIST
yosys rename -wire -suffix _reg t:sg13g2_*df*
yosys rename -enumerate
yosys flatten
yosys splitnets
yosys sort
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert
yosys write_verilog -noexpr -nohex -nodec -noattr $out
