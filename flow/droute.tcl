# ----------------------------------------------------------------
# droute.tcl    Detailed route
# ----------------------------------------------------------------

source [file dirname [info script]]/load.tcl
load_design $build/6_groute.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
check_antennas -report_file $reports/route_antenna.txt

write_def $build/6_route.def
write_db $build/6_route.odb
