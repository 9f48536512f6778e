# usage: HANDOFF_LIBS="A.lib ..." sta -no_init -exit scripts/handoff/read_liberty.tcl
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
