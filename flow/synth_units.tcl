yosys -import

set hashed $::env(HASHED)
set out $::env(OUT)
set sources [split [string trim $::env(RTL_FILES)]]

read_slang -D SYNTHESIS -G HASHED=$hashed --best-effort-hierarchy --top enping_top {*}$sources
hierarchy -top enping_top
synth_ecp5 -top enping_top -nowidelut -noflatten

tee -q -o $out/units.json stat -json
