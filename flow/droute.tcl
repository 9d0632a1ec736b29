source [file dirname [info script]]/common.tcl
read_db $::env(GRT_ODB)
source [file dirname [info script]]/rc.tcl
set_layers
set out $::env(BUILD_DIR)/7_route

# DETAILED ROUTE
set_thread_count $::env(DROUTE_THREADS)
detailed_route -output_drc $out.drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(ROUTE_ODB)
