# TT leakage of the spare cells, instance by instance, for scripts/spare_figures.py
# Leakage needs no activity, so the default toggle rates serve.

foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPARES_LIBS) {
  read_liberty $lib
}
read_def $::env(SPARES_DEF)
read_sdc $::env(SPARES_SDC)

set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  error "no spare_* instance in $::env(SPARES_DEF)"
}
report_power -digits 6 -instances $spares > $::env(SPARES_OUT)
