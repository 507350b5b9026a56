# deliberate test bug: turns one partition SRAM to R180 in the placed database, which the floorplan check must catch
# Usage: DATABASE=path.odb openroad -exit -no_init tests/faults/rotate_sram.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
write_db $::env(DATABASE)
