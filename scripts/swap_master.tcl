read_db $::env(ODB_IN)
set block [ord::get_db_block]

# SWAP
# Each named instance takes the named master in place, and the change is
# left for the next stage's legalizer.
set master [[ord::get_db] findMaster $::env(MASTER)]
if { $master == "NULL" } {
  utl::error FLW 90 "No master $::env(MASTER)."
}
foreach name $::env(INSTANCES) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 91 "No instance $name."
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  utl::info FLW 92 "$name: $old to $::env(MASTER)."
}
write_db $::env(ODB_OUT)
