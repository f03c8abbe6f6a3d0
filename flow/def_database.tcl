# Database of the final DEF for readers that take the kit's pad views from it

foreach lef $::env(DATABASE_LEFS) {
  read_lef $lef
}
read_def $::env(DATABASE_DEF)
write_db $::env(DATABASE_ODB)
