source $::env(FLOW_DIR)/marten_rsi/scan_stitch.tcl

# The centre region (floorplan.tcl) guides global placement only. Legalisation keeps a region's
# rows to its own group, and the cells that global placement or repair put there without being
# members (port buffers, chain ends, repair buffers) then found no row (run T11's second
# placement: 507 cells), so the region goes once the cells stand where it put them.
set block [ord::get_db_block]
set region [$block findRegion merger_centre]
if {$region eq "NULL"} { error "global place: no centre region" }
foreach group [$region getGroups] { odb::dbGroup_destroy $group }
odb::dbRegion_destroy $region
