# Reads the deliberately unmatched constraints onto the placed partition
set ::env(LEVEL) port
set ::env(DESIGN) qfm_port
set ::env(REPORTS) build/checks/faults
set ::env(ODB_IN) build/qfm_port/5_place.odb
set ::env(SDC) build/checks/faults/unmatched.sdc
source flow/common/open.tcl
