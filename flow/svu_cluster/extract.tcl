# Extract a routed cluster database into a SPEF, in a session of its own
# extract_parasitics drops the router's patches from the database it reads, so a stage that goes on to write
# the database has its wires extracted here, on a copy loaded by this session alone.

source flow/svu_cluster/load.tcl
read_db $::env(SVU_CLUSTER_EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SVU_CLUSTER_EXTRACT_OUT)
puts "wrote $::env(SVU_CLUSTER_EXTRACT_OUT)"
