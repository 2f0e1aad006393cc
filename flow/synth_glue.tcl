yosys -import

set out $::env(OUT)
set sources [split [string trim $::env(RTL_FILES)]]

# Units become black boxes here and are bound to their own netlists at assembly. The top level
# ties the host block's variant input, so each variant has a top level of its own.
read_slang -D SYNTHESIS --best-effort-hierarchy -G HASHED=$::env(HASHED) --top enping_top {*}$sources
hierarchy -top enping_top
foreach unit [split [string trim $::env(UNITS)]] {
  blackbox "$unit\$*"
}
synth_ecp5 -top enping_top -nowidelut -json $out/glue.json
