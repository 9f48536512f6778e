# the front end writes the partition's default parameter, and even its generate variables,
# onto each black-box instance, which the netlist reader then refuses. The top overrides
# none of them, so every parameter on those instances is dropped.
set dump [tee -q -s result.string dump t:stub_finder]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:stub_finder
}
