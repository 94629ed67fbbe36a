# Ganymede-PTO extraction of a routed database to SPEF
#
# Reads FLOW_EXTRACT_DB and writes FLOW_EXTRACT_SPEF. It runs in an OpenROAD
# session of its own because extraction reorders the routed wires in the
# database it reads, and in that order the detailed router's patch shapes are
# gone: a routed database read back after extract_parasitics held 613 patch
# rectangles of droute-3's 196,114, and a detailed route in that session met
# about 1.56 million violations (eco-6, eco-7). A session that routes again
# must never extract.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
puts "flow: extracted $::env(FLOW_EXTRACT_DB) into $::env(FLOW_EXTRACT_SPEF)"
