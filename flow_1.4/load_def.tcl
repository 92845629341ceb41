# The spliced DEF of release 1.4 as the flow's filled database

foreach lef $::env(LOAD_LEFS) {
  read_lef $lef
}
read_def $::env(LOAD_DEF)
write_db $::env(LOAD_DB)
