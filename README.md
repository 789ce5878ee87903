# RSU: ring-switching and packing unit

The RSU packs a witness chunk of sixteen GF(2^8) columns into 1,024 GF(2^128) rows, computes the
ring-switching tensor against an evaluation point and runs the ten-round sumcheck on the packed rows.
It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros, with column ingress on the west edge
and the challenge and result ports on the east edge. The specification is doc/specification.rst and
the port and register behaviour doc/interface.rst.

![Routed layout](doc/images/rsu_routed.png)

The picture is the routed layout of commit d58ba4d: transpose memories west, data and weight memories
in two pairs of columns, the array between them, pins on the west, east and north edges.

## Targets and results

Sign-off figures are from the whole sign-off run on the layout of commit d58ba4d (runs/signoff.rst),
the others from the runs in runs/runs.rst. Figures that rest on the typical-only SRAM views (timing
through the memories, power, IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| subfield multipliers N | 32 to 128, nearest 50,000 cells | 32 | size trials |
| synthesized cells | about 50,000 planned | 71,967 (planned size corrected) | size trials |
| placed standard cells | | 99,876 with tree, repair and hold buffers, taps and fill aside | first route |
| starting utilization | 56% | 56.02% | first placement |
| outline | 1.25:1 | die 262.764 x 210.060 um (55,196 um2) | first placement |
| setup at SS, func and shift | >= 0 | +77.7 ps (func), +785 ps (shift) | sign-off |
| hold at SS, TT, FF | >= 0 | +15.0, +10.4, +6.0 ps | sign-off |
| clock-pin slew at TT | 60 ps | 40.7 ps | sign-off |
| clock slew at every tree pin, every corner and mode | 100 ps | 83.3 ps (SS), 69.3 (TT), 66.9 (FF) | clock-slew script |
| clock skew, insertion (clk, SS) | | 30.4 ps, 293 ps mean | sign-off |
| port skew | 30 ps | 17.6 ps | sign-off |
| data slew | 150 ps | passed at every corner | sign-off |
| static IR drop | 3% per rail | 0.65% | sign-off, 129 mW on the workload |
| SLVT share | at most 28% | 4.42% | Vt script |
| hold buffers | under 8% of cell area | 3.05% (5,443 cells, 446 um2) | Vt script |
| router violations, DRC, LVS | 0, no class beyond stock | 0, passed, passed | sign-off |
| chunk_cycles - 2 x 262,144/N | at most 8,192 | 22,741 - 16,384 = 6,357 | bench, test=workload |
| round overhead over 4P | at most 14 | 9 | bench, test=workload |
| line and branch coverage | 90% | passed | sign-off |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | sign-off |
| scan chains | 8, every flop | 7 x 2,148 or 2,149 clk flops, 123 reg_clk flops, all shifted | scan-shift script |

## Status

The RTL is frozen at commit 6e3b9b2 (N = 32, 71,967 cells, die 262.764 x 210.060 um).

Closed: specification and review tables, reference model, RTL, testbench with ten runs in both
simulators, constraints for func and shift, synthesis and placement with their equivalence proofs,
layout to GDS with the hand-off views, and a whole sign-off run in both modes at every corner.
The block has one hierarchy level, so flat timing across a hierarchy does not apply.

A whole sign-off run of the routed A0 layout gives SIGNOFF PASS (runs/signoff.rst, figures in
runs/signoff.csv), and the project's own checks pass.

Open:
- Global route left one track of overflow on 26 gcell edges over the weight memories, which the
  detailed router cleared (0 violations). The cause is in the floorplan (runs/route_first.rst).
- Three control mutants survive that no port test can see (doc/verification.rst).
- The B0 hold and transition ECO is not started.

## Use

Required tools: the installed `signoff` command (sign-off), the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst, OpenROAD, Verilator and KLayout.

- Test command (what CI runs through `.ci/run`): `make ci`
- Everything from a clean checkout, to GDS, views, sign-off and the own checks: `make signoff`
- Stages: `make synth`, `make equivalence`, `make place`, `make route`, `make gds`, `make views`, `make checks`

build/ may be a link to a cache folder. Stages are redone when the content of their inputs changes.
