# Fourth place and route: the regioned floorplan with the boundary fixes

This round placed the shell with the regions of the committed floorplan
(record "Floorplan, second pass") but without a lock, to find what still
limits core_clk before the shell is placed once for good. The RTL was that of
09d62f8, which added the fixes of design review R44, R45 and R47 and the
registered SRAM write turn:

- the SRAM controller takes host writes into a one-word buffer with a
  registered ready, and decides the write's turn from registers only (R44);
- the lookup engine's `lk_ready` is one flop, and each ingress port slice
  registers its decisions before its queue (R45);
- the egress tunnel statistics register their read address per bank, the
  descriptor head is held beside its block RAM, and the event and statistics
  readies towards the ingress block are registers (R47).

We ran `flow/pnr.sh build/synth_<variant> build/explore_<variant>_s<seed>
<seed> shell` (regions applied, no lock, nextpnr-ecp5 0.11.1,
`--placer static`), six runs side by side, and listed the failing endpoints of
each with `python3 flow/path_report.py`.

| Clock (target MHz) | direct s1 | direct s2 | hashed s1 | hashed s2 | hashed s3 | hashed s4 |
|---|---|---|---|---|---|---|
| core_clk (125) | 140.79 +0.90 | 135.69 +0.63 | 133.92 +0.53 | 134.35 +0.56 | 125.63 +0.04 | 120.73 -0.28 |
| lookup_clk (93.75) | 154.27 | 147.56 | 135.46 | 136.43 | 134.01 | 135.21 |
| reg_clk (50) | 168.86 | 175.35 | 173.04 | 176.62 | 177.27 | 173.52 |
| rgmii_rxc, worst (125) | 181.55 | 176.71 | 177.94 | 187.44 | 196.73 | 178.00 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| routing time | 800 s | 1,201 s | 763 s | 751 s | 807 s | 703 s |

Before these fixes the same floorplan reached 99.13 MHz (run e2 of the second
floorplan record, hashed seed 1). Five of the six runs now meet every clock.
The one miss has 17 failing endpoints, all on the core_clk reset:

```
build/explore_hashed_s4: failing endpoints 17, total negative slack -1.745 ns, worst slack -0.283 ns
  top -> u_ingress.g_port[0]   4   -0.283
  top -> u_ingress.g_port[2]   2   -0.275
  top -> u_ingress.g_port[1]  11   -0.237
  clk-to-q  0.395  0.395  core_rst_n_TRELLIS_FF_Q/Q
  routing   3.648  4.043  u_ingress.rst_n_LUT4_D/D
  logic     0.180  4.223  u_ingress.rst_n_LUT4_D/F
  routing   3.773  7.996  u_ingress.g_port[0].u_port.ev_valid_TRELLIS_FF_Q/LSR
```

The reset pin paths were also the worst paths of direct s1 and s2 and of hashed
s3 (into the SRAM controller's read counter and the ingress port slices), so
one reset flop driving every core_clk reset pin is the next limiter. The core_clk
reset synchronizer now repeats its last stage for each MAC, each port slice and
each shared unit, all released on one edge (8e3b6a8, clocks and resets
document), and the shell was placed for the lock on that RTL.

Not done here: no lock was written from these runs, and the crossing check was
not run on them.
