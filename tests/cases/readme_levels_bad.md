Table of levels of the README with the register-file version's setup slack
changed from +17.4 to +27.4 ps; the check must fail on it (readme-levels-bad).

| Level | Sets it apart | Limits unlike A0's | Setup | Hold | Power | IR drop | SLVT | Spares | Cells | Signed off | Release |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `vtu` | A0, 900 MHz | none | +60.5 ps (r36) | +5.4 ps (r36) | 98.7 mW (r36) | 2.06% (r16) | 0% (r16) | 2.84% (r15) | 52,856 (r36) | r16, r36 | 1.0 |
| `vtu_a1` | A0 respun in metal | A0's layers below V1 | +60.5 ps (r36) | +5.4 ps (r36) | 98.7 mW (r36) | 2.06% (r24) | 0% (r16) | 2.84%, 3 used (r15) | 53,135 (r36) | r16, r36 | 1.0 |
| `vtu_1ghz` | A0's RTL and die at 1 GHz | 1.000 ns | +24.9 ps (r38) | +9.2 ps (r38) | 107.7 mW (r38) | 2.25% (r38) | 12.3% routed (r38) | 2.81% (r38) | 53,684 (r38) | r38 | 1.1, 1.4 |
| `vtu_compact` | A0's RTL, die 12% smaller | 23,300 um2 | +29.2 ps (r30) | +6.0 ps (r30) | 98.4 mW (r30) | 2.22% (r30) | 0% (r30) | 2.83% (r30) | 52,856 (r30) | r30 | 1.2 |
| `vtu_lp` | SRAM clocks gated | 55 mW | +41.5 ps (r34) | +6.1 ps (r34) | 43.1 mW (r34) | 0.68% (r34) | 0% (r34) | 3.25% (r34) | 55,095 (r34) | r34 | 1.3 |
| `vtu_lp_a1` | `vtu_lp` respun in metal | 55 mW; its layers below V1 | +41.5 ps (r37) | +6.1 ps (r37) | 43.1 mW (r37) | 0.68% (r37) | 0% (r37) | 3.25%, 3 used (r37) | 53,329 (r37) | r37 | 1.4 |
| `vtu_rf` | `vtu_lp`, page TLB in register files | 55 mW | +27.4 ps (r42) | +7.8 ps (r42) | 43.2 mW (r42) | 0.42% (r42) | 0% (r42) | 2.90% (r42) | 54,617 (r42) | r42 | 1.5 |

