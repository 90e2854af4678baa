# Parasitics of the routed level for the ECO, in a session of their own:
# extract_parasitics rewrites the routes and drops the router's patches, so the
# database that it ran on is not kept
source $::env(PROJECT_DIR)/flow/load.tcl
read_db $out/6_route.odb
set_layers
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
