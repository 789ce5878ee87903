# RSU: ring-switching and packing unit

The RSU packs a witness chunk of sixteen GF(2^8) columns into 1,024 GF(2^128) rows, computes the
ring-switching tensor against an evaluation point and runs the ten-round sumcheck on the packed rows.
It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros, with column ingress on the west edge
and the challenge and result ports on the east edge. It has a 1.2 GHz speed grade in the same outline
and a compact derivative at 1.0 GHz in 90% of the area. The specification is doc/specification.rst and
the port and register behaviour doc/interface.rst. Chip integration is in doc/integration.rst.

![Placed and routed A0, cells coloured by unit](doc/images/rsu_units.png)

The picture is the routed A0 layout (make layout-unit-picture on build/layout/final.def): the
transpose column west, the data pair facing east and the weight pair facing west, the array band
between them with the subfield array (green), sumcheck engine (red) and weight expander (orange),
the port registers at the west and east pins, and the register, scan and clock pins on the north edge.
The compact derivative's routed layout is doc/images/rsu_compact_units.png (make
compact-layout-unit-picture on its final DEF), with the data pair back to back.

## Release 1.2

Release 1.2 adds the compact derivative (configuration rsu_compact, runs/compact.rst): A0's netlist, clocks,
port budgets and pin edges in a die of 249.156 x 199.260 um (49,647 um2, 89.9% of A0's 55,196 um2), signed
off at B0's rules. A0, B0 and the 1.2 GHz grade are rebuilt unchanged.

One `make signoff` from a clean checkout of commit 61115b7 with build/ empty rebuilt A0, B0, the grade and the
derivative in two lanes side by side (A0 then B0, the derivative then the grade) and gave SIGNOFF PASS for each,
with the own checks passing, in 3 hours 35 minutes, at a peak of 37.5 GB of memory (runs/signoff.rst, release 1.2). Its
hashes: A0's synthesized netlist 1a6c4c1a..., A0's routed DEF 856788b7..., B0's routed DEF 2272a357..., the
grade's routed DEF 68d6c0bb..., equal to release 1.1's, and the derivative's routed DEF c225f933.... runs/signoff.csv
then took the derivative's recorded figures (commit fca4cf5), and the clone moved to commit 9c965ce, which adds
only that record and documents, for `signoff run --release` on all four configurations in the same build, at most
three sign-off runs at a time with the lanes.

- A0, signoff/rsu.toml: `make signoff` SIGNOFF PASS (29 passed), own checks PASS; `--release` SIGNOFF PASS
  (30 passed; lock, goals and record judged).
- B0, signoff/rsu_b0.toml: `make signoff` SIGNOFF PASS (30 passed), own checks PASS (one cell moved); `--release`
  SIGNOFF PASS (31 passed; lock, frozen, goals and record judged).
- 1.2 GHz grade, signoff/rsu_1200.toml: `make signoff` SIGNOFF PASS (29 passed), own checks PASS; `--release`
  SIGNOFF PASS (30 passed; lock, goals and record judged).
- Compact derivative, signoff/rsu_compact.toml: `make signoff` SIGNOFF PASS (29 passed), own checks PASS;
  `--release` SIGNOFF PASS (30 passed; lock, goals with the die area between 49,000 and 49,676 um2, and record
  judged).

Each configuration gives SIGNOFF PASS at its own targets in one `make signoff` run of one commit and in its
release run in that build, and no row stands in signoff/pending.

Later commits change only run records, document text and this README.

## Targets and results

Figures that rest on the typical-only SRAM views (timing through the memories, power, IR drop) are
estimates. "sign-off" is the run named above, "own" a script of make checks, make checks-b0, make
grade-checks or make compact-checks. A0's and B0's figures are those of release 1.0, and the grade's those
of release 1.1, which the byte-identical rebuilds repeated.

| Target | Limit | A0 | B0 | 1.2 GHz grade | Compact derivative | Run |
| --- | --- | --- | --- | --- | --- | --- |
| clk period | 1.0 ns; grade 0.833 ns | 1.0 ns | 1.0 ns | 0.833 ns | 1.0 ns | sign-off |
| subfield multipliers N | 32 to 128, nearest 50,000 cells | 32 | 32 | 32 | 32 | size trials |
| synthesized cells | about 50,000 planned | 71,967 (planned size corrected) | 71,967 | 72,246 (high effort) | 71,967 (A0's netlist) | sign-off |
| routed standard cells |  | 95,146 (taps and fill aside) | 95,932 | 99,314 | 94,821 | sign-off |
| starting utilization | 56% | 56.02% | same outline | 56.46% in A0's outline | 62.42% in its outline | own |
| outline | 1.25:1, fixed at RTL freeze; derivative 90% of A0's area | die 262.764 x 210.060 um (55,196 um2) | same | same | die 249.156 x 199.260 um (49,647 um2, limit 49,000 to 49,676) | sign-off |
| setup at SS, func and shift | >= 0, 30 ps uncertainty, 5% OCV | +37.1 ps, +789 ps | +37.1 ps, +789 ps | +10.4 ps, +641.7 ps | +51.8 ps, +785.3 ps | sign-off |
| hold uncertainty | 5 ps A0, 10 ps B0, grade and derivative | 5 ps | 10 ps | 10 ps | 10 ps | sign-off |
| hold at SS, TT, FF, func | >= 0 | +21.4, +14.1, +9.7 ps | +22.9, +9.1, +4.7 ps | +22.6, +15.2, +7.1 ps | +24.5, +11.6, +6.0 ps (inside the block at FF: +7.3 ps) | sign-off; the grade's FF end is an SRAM pin, estimate |
| hold at SS, TT, FF, shift | >= 0 | +9.7, +6.8, +0.5 ps | +22.9, +9.1, +4.7 ps | +22.6, +15.2, +6.9 ps | +24.5, +11.6, +6.0 ps | sign-off |
| data slew, worst at SS | 150 ps A0, 110 ps B0, grade and derivative | 111.4 ps | 104.4 ps | 95.0 ps | 96.8 ps | sign-off |
| clock slew at every tree pin, SS / TT / FF, both modes | 100 ps | 66.2 / 55.6 / 53.3 ps | same | 86.0 / 71.7 / 66.6 ps | 82.1 / 71.1 / 68.5 ps | own |
| clock-pin slew at TT | 60 ps | 46.6 ps | 46.6 ps | 43.3 ps | 42.8 ps | sign-off |
| clock skew, port skew | port skew as sign-off gives it: 50 ps at 1.0 GHz, 41.65 ps at 833 ps | 24.9, 9.6 ps | 24.9, 9.6 ps | 27.7, 12.1 ps | 25.6, 8.7 ps | sign-off |
| static IR drop | 3% per rail; SRAMs at 6 mW, grade 7.2 mW | 1.48% | 1.48% | 1.79% (VDD), 1.24% (VSS) | 1.42% (VDD), 1.18% (VSS) | sign-off, estimate |
| power on the workload |  | 128.6 mW | 128.7 mW | 154.5 mW | 129.5 mW | sign-off, estimate |
| SLVT share | at most 28% of cells | 1.64% | 1.63% | 7.60% | 3.17% | own |
| hold buffers | under 8% of cell area | 2.51% (4,383 cells) | 2.92% (5,162 cells) | 1.15% (2,358 cells, 717 of them the mend on routes) | 1.05% (2,113 cells, 581 of them the mend on routes) | own |
| cells moved by the ECO | at most 3% (2,854) |  | 1 |  |  | sign-off frozen, own |
| frozen clock tree, pins, outline, logic | unchanged |  | unchanged |  |  | sign-off frozen |
| global-route overflow | 0 | 0 (final table) | ECO reroute only | 0 (final table) | 0 (final table) | flow; runs/speed_1200.rst, runs/compact.rst |
| router violations, DRC, LVS | 0, no class beyond stock | 0, passed, passed | 0, passed, passed | 0, passed, passed | 0, passed, passed | sign-off |
| chunk_cycles - 2 x 262,144/N | at most 8,192 | 22,741 - 16,384 = 6,357 | same | same | same | sign-off bench |
| round overhead over 4P | at most 14 | 9 | 9 | 9 | 9 | sign-off bench |
| line and branch coverage | 90% | 99.5%, 99.1% | same | 99.5%, 99.1% | 99.5%, 99.1% | sign-off |
| mutants, control mutants | 85%, 70% | 30 of 30, 17 of 20 | same | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| scan chains | 8, every flop | 7 x 2,148 or 2,149 clk flops, 123 reg_clk flops, all shifted | all shifted | all shifted | all shifted | own |
| LEF pins and outline against A0's | the same |  | the same (sign-off frozen) | the same (744 pins) | A0's edges, layers and order on each layer (own) | own, sign-off frozen for B0 |

## Status

The RTL is frozen at commit 6e3b9b2 (N = 32), and the 1.2 GHz grade and the compact derivative use it
unchanged. The block has one hierarchy level, so flat timing across a hierarchy does not apply.

Closed:
- Specification, interface and integration notes, review tables (the plan, its second review, the
  floorplan revision F1 to F5 and the compact derivative C1 to C8), reference model, RTL, and a testbench of
  eleven runs in both simulators, with a probe build that models metastability and watches the multiplier
  clock gates.
- A0 closure (runs/a0_closure.rst), B0 ECO (runs/eco_b0.rst) and the 1.2 GHz grade (runs/speed_1200.rst), as
  released in 1.0 and 1.1 and rebuilt byte for byte in release 1.2.
- Compact derivative (runs/compact.rst): a die of 49,647 um2 (89.9% of A0's) at 62.42% starting utilization;
  a floorplan chosen from fourteen candidates of three arrangements judged at placement and global route,
  with the data pair back to back and the weight pair facing the band as in A0; A0's pins in A0's order on each
  layer, scaled to the shorter edges; timing-driven placement without its own buffers (7,028 cells and 115 um2
  fewer after the tree, 12.5 ps more setup, and zero overflow where the kept buffers left one track); constraints by mode that differ from
  A0's only in the hold uncertainty and the data transition; global routing at zero overflow before detailed
  routing; hold repair in both modes at SS and FF to 2 ps past the 10 ps uncertainty with no padding of ends
  that meet it, and the mend on routes that keeps at least 7.3 ps at FF in sign-off on every end launched inside
  the block; the grid and bump feed points of its own outline; its own checks (clock slew at every tree pin,
  SLVT, hold buffers, utilization, every scan chain shifted, the four-state reset run, the pins against A0's);
  hand-off views; a review of the chosen floorplan before its first full layout, whose serious finding (C3,
  2.7 ps of hold inside the block from the late stages reading A0's mode files) is closed.
- Standalone SDC views by mode and corner (func_SS.sdc to shift_FF.sdc) for all four configurations. Each
  counts the port budgets from the register that sign-off takes at its corner and times every endpoint exactly
  as the committed constraints do at that corner (RSU integration notes, Constraints for the chip).
- make signoff runs the four configurations in two lanes, each layout with its released or pinned thread
  counts, and A0's, B0's and the grade's layouts equal release 1.1's.
- Boundary arcs in the integration notes for all four configurations (make view-arcs).
- Global routing. The flow reads the router's final congestion table and stops before detailed routing at any
  overflow.
- CI runs the function checks, synthesis and placement with their proofs, the floorplan checks and the early
  sign-off for A0, the grade and the derivative (`.ci/run` with an empty HOME passed in 35 minutes on a clean
  clone of commit 61115b7 beside the release build; 16 minutes alone in release 1.1).

Open:
- Mutant 92 (a reset value one cycle early) survives: no port test can see it. Mutants 99 (the CHUNKS filter) and
  105 (a clock gate held on) are caught only by the probe build in make checks, which sign-off's bench cannot
  hold (doc/verification.rst). The grade and the derivative use A0's RTL, so the same three survive there.
- The locked limits give cells = 100000 where the requirements plan about 50,000. The measured count is within
  both readings.
- The B0 limits of 10 ps and 110 ps are held by B0's SDC files, which sign-off reads, and not by the limits file,
  which B0 includes unchanged (runs/eco_b0.rst). The grade's and the derivative's own limits files state them.
- The ECO's hold repair pads ends that meet hold narrowly, so it adds more buffers than the one failing end
  needs (779, 0.4% of the cell area). B0 is frozen, so its ECO is unchanged.
- Hold room for timing of the whole chip: on paths launched inside the block, A0 keeps +9.8 ps at FF, B0
  +10.9 ps, the grade +7.1 ps (an SRAM pin, estimate) and the derivative +7.3 ps. The thinnest ends of A0
  (+0.5 ps, scan_in[1] in shift), B0 (+4.7 ps, reg_req) and the derivative (+6.0 ps, reg_wdata[0]) start at input
  ports, where the constraints' minimum input delay stands for the chip's sender (doc/integration.rst).
- The grade's setup margin is 10.4 ps, on the column inputs, whose 550 ps budget outside the block leaves 253 ps
  at 833 ps (runs/speed_1200.rst).
- The derivative's band is 4 um narrower than A0's rule gives at its density, so the data banks' request and
  most read registers stand in the packer channel and the inner banks' reads cross the data pair twice (review
  finding C4, C5). M6 over the weight pair reaches 89% in its worst rows, and the store columns end 0.78 um
  below the core's top edge (C6). The layout routes and meets timing with both.
- The derivative's slew and load repair holds 12,202 buffers (1,155 um2), most behind weak scan flops and
  inverters under the 110 ps limit, and its clock tree 1,103 buffers on clk (A0: 419). Sizing the flops before
  buffering and the tree's leaf sizes were not tried (runs/compact.rst, cell account).
- The derivative's layout keeps 41 hold delay cells behind column input buffers and 7 behind challenge input
  buffers from the tree's repair; its column inputs keep their setup.

## Use

Required tools: the installed `signoff` command (sign-off), the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst, OpenROAD, Verilator and KLayout.

- Test command (what CI runs through `.ci/run`): `make ci`
- Everything from a clean checkout, A0, B0, the 1.2 GHz grade and the compact derivative, to GDS, views,
  sign-off and the own checks: `make signoff`
- Stages: `make synth`, `make equivalence`, `make place`, `make route`, `make gds`, `make views`,
  `make checks`, `make eco`, `make views-b0`, `make checks-b0`
- The grade's stages, into build/rsu_1200: `make grade-synth`, `make grade-place`, `make grade-route`,
  `make grade-gds`, `make grade-views`, `make grade-signoff`, `make grade-checks`
- The compact derivative's stages, into build/rsu_compact: `make compact-place`, `make compact-global-route`,
  `make compact-route`, `make compact-gds`, `make compact-views`, `make compact-layout-check`,
  `make compact-signoff`, `make compact-checks`
- Pictures: `make layout-unit-picture`, `make congestion-map`, and the grade's and the derivative's with the
  prefixes `grade-` and `compact-`
- Boundary arcs of the built views, for the integration notes: `make view-arcs`

build/ may be a link to a cache folder. Stages are redone when the content of their inputs changes.
