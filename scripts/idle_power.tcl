read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design klodzko
read_sdc $::env(SDC)

read_saif -scope idle_power_replay/dut $::env(SAIF)
report_activity_annotation
report_power -digits 6
