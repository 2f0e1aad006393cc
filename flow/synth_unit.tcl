yosys -import

set unit $::env(UNIT)
set out $::env(OUT)
set sources [split [string trim $::env(UNIT_FILES)]]

# Only the lookup engine and, for now, the host block take the variant parameter.
set parameters {}
if {[info exists ::env(HASHED)]} {
  set parameters [list -G HASHED=$::env(HASHED)]
}

read_slang -D SYNTHESIS {*}$parameters --top $unit {*}$sources
hierarchy -top $unit
synth_ecp5 -top $unit -nowidelut -json $out/$unit.json

tee -q -o $out/utilization.txt stat
