# Full-length cases on the final RTL

`make tb-full` ran on commit ff86a43 (the RTL of 5aa6892) in 11 min 53 s. All
ten case runs passed with no known misses, and `tb/top/check_rates.py` found
every rate met:

```
MEETS full_line_rate_labels hashed: rx 16000 frames 11.9048 Mpps, tx 16000 frames 11.9007 Mpps, lowest rx line 100.000 %, lowest tx line 99.999 %, SRAM reads 71.43 M/s, bus 76.20 % over 1343.84 us against 1343.90 us of receive
MEETS full_line_rate_imposed hashed: rx 16000 frames 10.4167 Mpps, tx 16000 frames 10.4142 Mpps, lowest rx line 100.000 %, lowest tx line 99.981 %, SRAM reads 35.72 M/s, bus 66.69 % over 1535.49 us against 1535.90 us of receive
MEETS full_bus_worst hashed: rx 800 frames 0.6440 Mpps, tx 800 frames 0.6385 Mpps, lowest rx line 100.010 %, SRAM reads 3.90 M/s, bus 98.93 % over 1242.14 us against 1242.18 us of receive
MEETS full_max_length hashed: rx 800 frames 0.6440 Mpps, tx 800 frames 0.6344 Mpps, lowest rx line 100.010 %, SRAM reads 0.65 M/s, bus 98.92 % over 1238.94 us against 1242.18 us of receive
rates: 8 of 8 case runs meet their targets
```

| Case | Direct | Hashed |
|---|---|---|
| full_line_rate_labels | 11.9048 Mpps in, 11.9005 out, lowest tx line 99.998 % | 11.9048 Mpps in, 11.9007 out, 71.43 M SRAM reads/s |
| full_line_rate_imposed | lowest tx line 99.985 % | lowest tx line 99.981 % |
| full_bus_worst | bus 98.93 % | bus 98.93 % |
| full_max_length | bus 98.92 % | bus 98.92 % |
| full_rx_clock_ppm | pass | pass |

The figures match those at a159f02 in `runs/verification_first.md`, before the
credit, skid, EBR output register and lookup ready changes. The long-frame
rate check resolves a shortfall of about 1 %.
