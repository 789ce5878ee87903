# RSU: ring-switching and packing unit

The RSU packs a witness chunk of sixteen GF(2^8) columns into 1,024 GF(2^128) rows, computes the
ring-switching tensor against an evaluation point and runs the ten-round sumcheck on the packed rows.
It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros, with column ingress on the west edge
and the challenge and result ports on the east edge, and has a 1.2 GHz speed grade in the same outline. The specification is doc/specification.rst and
the port and register behaviour doc/interface.rst. Chip integration is in doc/integration.rst.

![Placed and routed A0, cells coloured by unit](doc/images/rsu_units.png)

The picture is the routed A0 layout (make layout-unit-picture on build/layout/final.def): the
transpose column west, the data pair facing east and the weight pair facing west, the array band
between them with the subfield array (green), sumcheck engine (red) and weight expander (orange),
the port registers at the west and east pins, and the register, scan and clock pins on the north edge.

## Release 1.1

Release 1.1 adds the 1.2 GHz speed grade (configuration rsu_1200, runs/speed_1200.rst): the same RTL,
outline, pins and port budgets, with clk at 833 ps and signed off at B0's rules. A0 and B0 are rebuilt
unchanged: A0's synthesized netlist and routed DEF, and B0's routed DEF, equal release 1.0's byte for byte.

One `make -j4 signoff` from a clean checkout of commit 186edeb with build/ empty rebuilt A0, B0 and the grade
and gave SIGNOFF PASS for each, with the own checks passing (A0 29, B0 30, grade 29 passed; 2 hours 42 minutes;
runs/signoff.rst, release 1.1, one make signoff). Its netlists and DEFs equal those of the two clean builds
below, from which the figures and the release runs come, each from a clean checkout with build/ empty:

- A0 and B0: one `make -j4 signoff` at commit b03de20, followed by `signoff run --release` on both in that
  clone. The grade's step of that run gave a first grade layout that passed too, with +0.7 ps of hold at FF.
- The grade: `make grade-signoff` (the grade's step of `make signoff`: synthesis, proof, layout, views,
  sign-off with --record and own checks) at commit 7d08dfc, after the mend on routes was changed to keep
  hold room for chip timing (+6.9 ps at FF), followed by `signoff run --release` in that clone, moved to
  commit b6c3990, which adds the recorded figures to runs/signoff.csv. Between the two commits only the
  grade's mend changed, which A0 and B0 do not run; this build's A0 netlist and routed
  DEF again equal release 1.0's.

Later commits change only run records, document text, the grade's picture, this README, a script that
reads the views for the integration notes (make view-arcs) and the standalone SDC views, which are now
written one file a mode and corner. None of them changes a netlist or a routed layout.

- A0, signoff/rsu.toml: `make signoff` SIGNOFF PASS (29 passed), own checks PASS; `--release` SIGNOFF PASS
  (30 passed).
- B0, signoff/rsu_b0.toml: `make signoff` SIGNOFF PASS (30 passed), own checks PASS; `--release` SIGNOFF PASS
  (31 passed; lock, frozen, goals and record judged).
- 1.2 GHz grade, signoff/rsu_1200.toml: `make grade-signoff` SIGNOFF PASS (29 passed), own checks PASS;
  `--release` SIGNOFF PASS (30 passed; lock, goals and record judged).

Each configuration gives SIGNOFF PASS at its own targets in one `make signoff` run of one commit, in the clean
builds and in its release run, and no row stands in signoff/pending.

## Targets and results

Figures that rest on the typical-only SRAM views (timing through the memories, power, IR drop) are
estimates. "sign-off" is the run named above, "own" a script of make checks, make checks-b0 or make
grade-checks. A0's and B0's figures are those of release 1.0, which the byte-identical rebuild repeated.

| Target | Limit | A0 | B0 | 1.2 GHz grade | Run |
|---|---|---|---|---|---|
| clk period | 1.0 ns; grade 0.833 ns | 1.0 ns | 1.0 ns | 0.833 ns | sign-off |
| subfield multipliers N | 32 to 128, nearest 50,000 cells | 32 | 32 | 32 | size trials |
| synthesized cells | about 50,000 planned | 71,967 (planned size corrected) | 71,967 | 72,246 (high effort) | sign-off |
| routed standard cells | | 95,146 (taps and fill aside) | 95,932 | 99,314 | sign-off |
| starting utilization | 56% | 56.02% | same outline | 56.46% in A0's outline | own |
| outline | 1.25:1, fixed at RTL freeze | die 262.764 x 210.060 um (55,196 um2) | same | same | sign-off |
| setup at SS, func and shift | >= 0, 30 ps uncertainty, 5% OCV | +37.1 ps, +789 ps | +37.1 ps, +789 ps | +10.4 ps, +641.7 ps | sign-off |
| hold uncertainty | 5 ps A0, 10 ps B0 and grade | 5 ps | 10 ps | 10 ps | sign-off |
| hold at SS, TT, FF, func | >= 0 | +21.4, +14.1, +9.7 ps | +22.9, +9.1, +4.7 ps | +22.6, +15.2, +7.1 ps | sign-off; the grade's FF end is an SRAM pin, estimate |
| hold at SS, TT, FF, shift | >= 0 | +9.7, +6.8, +0.5 ps | +22.9, +9.1, +4.7 ps | +22.6, +15.2, +6.9 ps | sign-off |
| data slew, worst at SS | 150 ps A0, 110 ps B0 and grade | 111.4 ps | 104.4 ps | 95.0 ps | sign-off |
| clock slew at every tree pin, SS / TT / FF, both modes | 100 ps | 66.2 / 55.6 / 53.3 ps | same | 86.0 / 71.7 / 66.6 ps | own |
| clock-pin slew at TT | 60 ps | 46.6 ps | 46.6 ps | 43.3 ps | sign-off |
| clock skew, port skew | port skew as sign-off gives it: 50 ps at 1.0 GHz, 41.65 ps at 833 ps | 24.9, 9.6 ps | 24.9, 9.6 ps | 27.7, 12.1 ps | sign-off |
| static IR drop | 3% per rail; SRAMs at 6 mW, grade 7.2 mW | 1.48% | 1.48% | 1.79% (VDD), 1.24% (VSS) | sign-off, estimate |
| power on the workload | | 128.6 mW | 128.7 mW | 154.5 mW | sign-off, estimate |
| SLVT share | at most 28% of cells | 1.64% | 1.63% | 7.60% | own |
| hold buffers | under 8% of cell area | 2.51% (4,383 cells) | 2.92% (5,162 cells) | 1.15% (2,358 cells, 717 of them the mend on routes) | own |
| cells moved by the ECO | at most 3% (2,854) | | 1 | | sign-off frozen, own |
| frozen clock tree, pins, outline, logic | unchanged | | unchanged | | sign-off frozen |
| global-route overflow | 0 | 0 (final table) | ECO reroute only | 0 (final table) | flow, speed_1200 |
| router violations, DRC, LVS | 0, no class beyond stock | 0, passed, passed | 0, passed, passed | 0, passed, passed | sign-off |
| chunk_cycles - 2 x 262,144/N | at most 8,192 | 22,741 - 16,384 = 6,357 | same | same | sign-off bench |
| round overhead over 4P | at most 14 | 9 | 9 | 9 | sign-off bench |
| line and branch coverage | 90% | 99.5%, 99.1% | same | 99.5%, 99.1% | sign-off |
| mutants, control mutants | 85%, 70% | 30 of 30, 17 of 20 | same | 30 of 30, 17 of 20 | sign-off |
| scan chains | 8, every flop | 7 x 2,148 or 2,149 clk flops, 123 reg_clk flops, all shifted | all shifted | all shifted | own |
| LEF pins and outline against A0's | the same | | the same (sign-off frozen) | the same (744 pins) | own, sign-off frozen for B0 |

## Status

The RTL is frozen at commit 6e3b9b2 (N = 32), and the 1.2 GHz grade uses it unchanged. The block has one
hierarchy level, so flat timing across a hierarchy does not apply.

Closed:
- Specification, interface and integration notes, review tables (the plan, its second review and the
  floorplan revision F1 to F5), reference model, RTL, and a testbench of eleven runs in both
  simulators, with a probe build that models metastability and watches the multiplier clock gates.
- A0 closure (runs/a0_closure.rst): a floorplan along the data flow with the three units that read
  both stores in the band between them, the SRAM grid's M6 trimmed, a cell account by stage and kind
  with power recovery (99,876 to 95,146 cells), the worst paths, and the B0 starting point.
- B0 ECO (runs/eco_b0.rst): constraints that differ from A0's only in the hold uncertainty and the
  data transition, scripted rounds on the routed A0 database, its own sign-off configuration with a
  frozen table and a cells-moved goal, views of both revisions.
- 1.2 GHz grade (runs/speed_1200.rst): the release RTL's unit paths at 833 ps, which called for no new
  register stage (round overhead 9, chunk 6,357 cycles beyond the array passes, as in A0); constraints
  that differ from A0's in the period, hold uncertainty, data transition and crossing bounds; layout
  settings that keep A0's outline and take A0's pins (a pin check holds the grade's LEF to A0's), hold
  repair to a stated 2 ps margin with no padding of ends that meet it, global routing at zero overflow
  before detailed routing, and a mend on the routed database that keeps 10 ps of hold (by the router's
  estimate) at ends launched inside the block and 3 ps at ends launched at a port, so that the grade keeps
  about 7 ps of hold at FF for timing of the whole chip (2,358 hold buffers in all); standalone SDC views
  for every configuration, each timed against its committed file.
- One `make -j4 signoff` of one commit (186edeb), from a clean checkout with build/ empty, gave SIGNOFF
  PASS for A0, B0 and the grade with the own checks passing, unattended, in 2 hours 42 minutes; the
  figures it recorded equal runs/signoff.csv.
- Standalone SDC views by mode and corner (func_SS.sdc to shift_FF.sdc). Each counts the port budgets
  from the register that sign-off takes at its corner, where release 1.1's one file a mode lay up to
  2.2 ps from the committed constraints. On release 1.1's routed layouts every view of A0, B0 and the
  grade named the committed files' reference pins and timed every endpoint exactly as they do (RSU
  integration notes, Constraints for the chip).
- Boundary arcs in the integration notes: the worst bit of each bus and both data edges, from the Liberty
  views (make view-arcs). Release 1.0's notes gave the rising-data hold of bit 0, 111 ps for col_data at
  FF where the worst bit needs 125.1 ps.
- Global routing. The flow reads the router's final congestion table and stops before detailed
  routing at any overflow. A0's global route, read that way, ends at 0; the one track of release 1.0's
  notes was the overflow line of the pass before the last (runs/a0_closure.rst, correction).
- CI runs A0's and the grade's function checks, synthesis and placement with their proofs, the
  floorplan checks and the early sign-off (`.ci/run` with an empty HOME passed in 16 minutes on a clean
  clone of commit 7d22eb5; later commits change documents only).

Open:
- Mutant 92 (a reset value one cycle early) survives: no port test can see it. Mutants 99 (the
  CHUNKS filter) and 105 (a clock gate held on) are caught only by the probe build in make checks,
  which sign-off's bench cannot hold (doc/verification.rst). The grade's RTL is A0's, so the same
  three survive there.
- The locked limits give cells = 100000 where the requirements plan about 50,000. The measured
  count is within both readings.
- The B0 limits of 10 ps and 110 ps are held by B0's SDC files, which sign-off reads, and not by the
  limits file, which B0 includes unchanged (runs/eco_b0.rst). The grade's own limits file states them.
- The ECO's hold repair pads ends that meet hold narrowly, so it adds more buffers than the one
  failing end needs (779, 0.4% of the cell area). B0 is frozen, so its ECO is unchanged; the grade's
  repair and mend pad no end that meets their stated margins.
- Hold room for timing of the whole chip: on paths launched inside the block, A0 keeps +9.8 ps at FF,
  B0 +10.9 ps and the grade +7.1 ps (an SRAM pin, estimate). The thinnest ends of A0 (+0.5 ps, scan_in[1]
  in shift) and B0 (+4.7 ps, reg_req) start at input ports, where the constraints' minimum input delay
  stands for the chip's sender (doc/integration.rst).
- The grade's setup margin is 10.4 ps, on the column inputs, whose 550 ps budget outside the block
  leaves 253 ps at 833 ps (runs/speed_1200.rst).
- The release runs (`signoff run --release`) judged A0 and B0 in the b03de20 build and the grade in the
  7d08dfc build, not in the one `make signoff` run of commit 186edeb, whose layouts equal theirs byte for
  byte; a release run of each configuration after that run takes another two hours.

## Use

Required tools: the installed `signoff` command (sign-off), the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst, OpenROAD, Verilator and KLayout.

- Test command (what CI runs through `.ci/run`): `make ci`
- Everything from a clean checkout, A0, B0 and the 1.2 GHz grade, to GDS, views, sign-off and the own
  checks: `make signoff`
- Stages: `make synth`, `make equivalence`, `make place`, `make route`, `make gds`, `make views`,
  `make checks`, `make eco`, `make views-b0`, `make checks-b0`
- The grade's stages, into build/rsu_1200: `make grade-synth`, `make grade-place`, `make grade-route`,
  `make grade-gds`, `make grade-views`, `make grade-signoff`, `make grade-checks`
- Pictures: `make layout-unit-picture`, `make congestion-map`, and the grade's with the prefix `grade-`
- Boundary arcs of the built views, for the integration notes: `make view-arcs`

build/ may be a link to a cache folder. Stages are redone when the content of their inputs changes.
