# The top's own layout is release 1.0's. Its database is read again from release 1.0's DEF
# against the ECO'd partition's abstract, so that it refers to the partition as it now stands.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_TOP_START_DEF)
write_db $::env(RESULTS_DIR)/6_final.odb
