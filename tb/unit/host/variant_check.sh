#!/bin/sh
# Usage: tb/unit/host/variant_check.sh
# Synthesizes host_block with its variant input tied low and high, as in the two
# images, and fails unless the flattened netlists differ only in that tie.
set -eu
out=build/host/variant
mkdir -p "$out"
sources="rtl/common/mpls_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/host/spi_slave.sv rtl/host/mdio_master.sv"
sources="$sources rtl/host/host_block.sv tb/unit/host/host_tie.sv"
for variant in 0 1; do
  yosys -q -l "$out/yosys_$variant.log" \
    -p "read_slang -D SYNTHESIS -G VARIANT=$variant $sources --top host_tie" \
    -p "synth_ecp5 -top host_tie -nowidelut" \
    -p "write_verilog -noattr $out/netlist_$variant.v" > /dev/null
done

diff "$out/netlist_0.v" "$out/netlist_1.v" > "$out/netlist.diff" || true
grep '^[<>]' "$out/netlist.diff" > "$out/changed.txt" || true
echo "$(wc -l < "$out/changed.txt") lines differ"
cat "$out/changed.txt"

# Only the tie itself may differ: the flip-flop input and the port assignment.
unexpected=$(grep -v -e "\.DI(1'h[01])," -e "assign \\\\u_host.hashed_variant  = 1'h[01];" "$out/changed.txt" | wc -l)
[ "$(wc -l < "$out/changed.txt")" -eq 4 ] && [ "$unexpected" -eq 0 ] && echo "PASS variant_check" && exit 0
echo "FAIL variant_check: the host netlist depends on the variant"
exit 1
