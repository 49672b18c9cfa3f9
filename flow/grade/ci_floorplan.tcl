# Release 1.0's floorplan as a DEF, for the grade's placement in CI

read_db $::env(RELEASE_FLOORPLAN_DB)
if {[[ord::get_db_block] findRegion fbus_band] eq "NULL"} {
  error "no fbus_band region in $::env(RELEASE_FLOORPLAN_DB)"
}
write_def $::env(RELEASE_FLOORPLAN_DEF)
