# LEF abstract of the routed block

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Every layer that the block uses is closed over the whole die, pins excepted, so the top routes over it
# on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_FILE)
