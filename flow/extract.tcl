# parasitics of a routed stage's database (STAGE), extracted in a session of their own:
# extraction drops the router's patches from the database in memory, so this session
# writes no database
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(BUILD)/$::env(STAGE).odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/$::env(STAGE).spef
