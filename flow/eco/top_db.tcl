# Top database of release 1.3: release 1.2.1's DEF read on the ECO
# partition's abstract. Every cell, wire and fill shape stays as released,
# and the database is bound to the abstract that the top is signed off on.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
