read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_spef $::env(VIEW_SPEF)

# the constraints pick their port references by measuring the built tree with the sign-off command's procedures,
# so the hand-off copy is written out resolved, with each reference pin named, and reads without them
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
write_sdc -no_timestamp $::env(VIEW_SDC)
