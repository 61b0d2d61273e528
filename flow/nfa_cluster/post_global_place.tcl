source $::env(CLUSTER_ROOT)/flow/nfa_cluster/release_port_buffers.tcl
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/scan_stitch.tcl
