#!/bin/sh
# Usage: tb/unit/host/run.sh [seed]
set -eu
out=build/host/unit
mkdir -p "$out"
iverilog -g2012 -o "$out/tb_host_block.vvp" -s tb_host_block \
  rtl/common/mpls_pkg.sv tb/unit/host/tb_host_block.sv \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/host/spi_slave.sv rtl/host/mdio_master.sv rtl/host/host_block.sv
# The time limit only catches a hang. Seed 1 runs beside the builds of every other unit and
# took over 600 s on a machine also running make full.
timeout 1800 vvp -n "$out/tb_host_block.vvp" +seed="${1:-1}" | tee "$out/tb_host_block.log"
grep -q "^PASS tb_host_block" "$out/tb_host_block.log"
# Icarus reports $error (the gray code check) and goes on, so a reported error fails the run here
! grep -q "^ERROR" "$out/tb_host_block.log"
