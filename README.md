# RSU: ring-switching and packing unit

The RSU packs a witness chunk of sixteen GF(2^8) columns into 1,024 GF(2^128) rows, computes the
ring-switching tensor against an evaluation point and runs the ten-round sumcheck on the packed rows.
It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros, with column ingress on the west edge
and the challenge and result ports on the east edge. The specification is doc/specification.rst and
the port and register behaviour doc/interface.rst.

![Placed layout](doc/images/rsu_placed.png)

The picture is the placed layout of commit 560cf89 (transpose memories west, data and weight
memories in two pairs of columns, pins on the west and east edges).

## Targets and results

Figures are from the runs in runs/runs.rst, on commit 560cf89 unless a row says otherwise. The block
is not signed off: no routed layout exists yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| subfield multipliers N | 32 to 128, nearest 50,000 cells | 32 | first synthesis |
| cells (synthesized) | about 50,000 planned | 71,967 (planned size corrected) | size trials |
| placed standard cells | | 92,660 with repair buffers, taps aside | first placement |
| starting utilization | 56% | 56.02% | first placement |
| outline | 1.25:1 | 262.764 x 210.060 um die | first placement |
| setup at SS, placed, ideal clocks | WNS >= -50 ps | +6.5 ps | first placement |
| hold at FF, placed, ideal clocks | >= 0 | -6.4 ps (tree stage to come) | first placement |
| static IR drop, early analysis | 3% per rail | 2.67% VDD, 2.66% VSS (estimate) | first placement |
| SLVT share | at most 28% | 2.5% | first placement |
| chunk_cycles - 2 x 262,144/N | at most 8,192 | 22,741 - 16,384 = 6,357 | bench, test=workload |
| round overhead over 4P | at most 14 | 9 | bench, test=workload |
| line and branch coverage | 90% | passed | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | sign-off mutants check |
| clock slew, skew, insertion, routing, DRC, LVS, hold buffers | | not run yet | |

## Status

Closed: specification and review table, reference model, full RTL at N = 32, testbench with ten
runs passing in both simulators, constraints for func and shift, synthesis with a proof of
equivalence, floorplan to placement with scan stitched and the placed netlist proved equal to the
RTL, early IR analysis.

Open: clock tree, routing, GDS, the whole sign-off run, the B0 ECO and the hand-off views. The
mutants check passes (30 of 30, 17 of 20 in control logic). Three control mutants survive that no
port test can see, listed with their reasons in doc/verification.rst.
The single hierarchy level means flat timing across a hierarchy does not apply.

## Use

Required tools: the installed `signoff` command (sign-off), the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst, OpenROAD, Verilator and KLayout.

- Test command (what CI runs through `.ci/run`): `make ci`
- Everything from a clean checkout, sign-off included: `make signoff`
- Stages: `make synth`, `make equivalence`, `make place`, `make layout-check`

build/ may be a link to a cache folder. Stages are redone when the content of their inputs changes.
