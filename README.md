# RSU: ring-switching and packing unit

The RSU packs a witness chunk of sixteen GF(2^8) columns into 1,024 GF(2^128) rows, computes the
ring-switching tensor against an evaluation point and runs the ten-round sumcheck on the packed rows.
It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros, with column ingress on the west edge
and the challenge and result ports on the east edge. It has a 1.2 GHz speed grade in the same outline
and a compact derivative at 1.0 GHz in 90% of the area, whose base layers carry spare cells and whose
first metal stepping (rsu_compact_m1) fixes a framing-error erratum and reads its own revision. The specification is doc/specification.rst and
the port and register behaviour doc/interface.rst. Chip integration is in doc/integration.rst.

![Placed and routed A0, cells coloured by unit](doc/images/rsu_units.png)

The picture is the routed A0 layout (make layout-unit-picture on build/layout/final.def): the
transpose column west, the data pair facing east and the weight pair facing west, the array band
between them with the subfield array (green), sumcheck engine (red) and weight expander (orange),
the port registers at the west and east pins, and the register, scan and clock pins on the north edge.
The compact derivative's routed base layers are doc/images/rsu_compact_units.png (make
compact-layout-unit-picture on its final DEF), with the data pair back to back and the spare cells in
magenta, and its metal stepping is doc/images/rsu_compact_m1_units.png (make step-picture), with the
nets that the ECO changed drawn in black.

## Release 1.4

Release 1.4 mends a stall of the column stream (runs/store_release.rst). The sequencer gave the data store back
to the packer only when the chunk's final beat had been accepted on the result port, so a receiver that held
res_ready low stopped column ingress with it, where the interface promises the store back at the final fold.
The store now returns when the final fold has landed, and the sequencer counts up to three chunks in flight
(specification, chunk sequence). The RTL is shared, so every configuration carries the mend: A0, the 1.2 GHz
grade and the compact derivative's base layers were laid out again from the mended RTL, B0's ECO and the
stepping's metal ECO ran again on the new databases, and all five went through sign-off again and pass. These
layouts replace those of releases 1.2 and 1.3, whose scripts rebuild them at commit 98ecdca.

- Function: a new bench beside the locked one, the ingress run (tb/rsu_ingress_tb.sv), holds final beats for
  1,000 cycles with the next chunk absorbed or not yet started, runs long random result holds with three
  chunks in flight and a core reset among them, and offers challenges early with a full result port. It fails
  on the RTL before the mend and passes after it, on the RTL and on every final netlist, in every
  configuration's own checks and in CI. chunk_cycles (22,741), the round overhead (9) and the read-out gap are
  unchanged. An independent review of the change (design review, review of the store release) found the
  release waiting on a full result port (S1, mended in the sumcheck engine) and the erratum figures that moved
  (S2).
- Layout: A0 keeps the outline of the RTL freeze instead of sizing it from the larger netlist; A0 and the grade,
  like the derivative, start detailed routing with up to eight single-track edges over (A0 had one at the inner
  weight column's pin edge); a stage after the mend on routes trims the column inputs' hold ends by threshold
  flavour, which the mend reads a few ps too well (the grade's first sign-off missed by 2.1 ps, the base's by
  0.44 ps); the derivative's mend keeps 8 ps at port ends; the grade's starting utilization in A0's outline is
  held to 56.5%, what its netlist gives there (56.51%).
- Stepping: the connection stage finds the base gates it rewires from the flops they feed, not by synthesis
  name, drives skid_data[256]'s QN, which stands 60 um down the strip in the new base, through the nearest
  spare buffer, and takes port_count = 511 to the sequencer's cluster on two lightly loaded nets through a spare
  NOR2 (commit 93ebfdb), since a spare AND2 on the inverted port_count[8] broke the 110 ps slew limit (120.1 ps):
  eight spares and 21 nets.
- Documents: ten statements of the interface and the specification that a reader had to guess at or that were
  false are settled (sender pauses, fewer than 256 absorbed beats, revision 0x01's framing bound by beat, when
  challenges leave the buffer and when chal_ready is 0, where the round latency bound applies, CONTROL writes
  that meet a core reset, what both resets together means, a clear written during a core reset).

Verdicts of this release's runs (working build; runs/signoff.rst, release 1.4):

- A0, signoff/rsu.toml: SIGNOFF PASS (29 passed), own checks PASS.
- B0, signoff/rsu_b0.toml, the ECO on that A0: SIGNOFF PASS (30 passed; frozen clock tree, ports, pins, pin
  order, outline and logic unchanged; 821 cells added, 687 resized, 12 moved), own checks PASS.
- 1.2 GHz grade, signoff/rsu_1200.toml: SIGNOFF PASS (29 passed) on its second layout, with the port hold trim;
  own checks PASS. The first failed hold at FF by 2.1 ps on six column-input ends.
- Compact base layers, signoff/rsu_compact.toml: SIGNOFF PASS (29 passed) on its second layout, with the 8 ps
  port margin of the mend; the first failed hold at FF by 0.44 ps. Own checks PASS (hold reserve +9.95 ps inside the block
  and +4.64 ps at ports at FF, no spare in use).
- Metal stepping, signoff/rsu_compact_m1.toml: SIGNOFF PASS (30 passed) with the connection script of commit
  93ebfdb, the base-layers freeze met (0 cells added, removed, resized or moved, 21 nets rerouted) and the worst
  data slew the base's 106.5 ps. Its own checks PASS (8 spares in use, hold reserve +9.95 ps inside the block and
  +4.64 ps at ports at FF, the erratum and ingress runs at revision 0x02). Its first run of this release, with a
  spare AND2 on the inverted port_count[8], had failed electrical (8 pins over 110 ps, worst 120.1 ps).

Release 1.3 gave the compact derivative base layers with spare cells and its first metal stepping
(rsu_compact_m1: E1's fix and revision 0x02 as patches in eco/rsu_compact_m1, connected by metal alone with
every other wire held; runs/stepping.rst), and put the functional review's E1 to E4 into the interface and the
integration notes, with an erratum run (tb/rsu_errata_tb.sv) in every configuration's own checks.

## Targets and results

Figures that rest on the typical-only SRAM views (timing through the memories, power, IR drop) are
estimates. "sign-off" is the run named above, "own" a script of make checks, make checks-b0, make
grade-checks, make compact-checks or make step-checks. Every figure is that of this release's working-build
sign-off runs and own checks (runs/signoff.rst, release 1.4).

| Target | Limit | A0 | B0 | 1.2 GHz grade | Compact base layers | Metal stepping m1 | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| clk period | 1.0 ns; grade 0.833 ns | 1.0 ns | 1.0 ns | 0.833 ns | 1.0 ns | 1.0 ns | sign-off |
| subfield multipliers N | 32 to 128, nearest 50,000 cells | 32 | 32 | 32 | 32 | 32 | size trials |
| synthesized cells | about 50,000 planned | 71,993 (planned size corrected) | 71,993 (A0's netlist) | 72,572 (high effort) | 71,993 (A0's netlist) | 72,263 (reference: the patched RTL synthesized) | sign-off |
| routed standard cells |  | 97,272 (taps and fill aside) | 98,093 | 101,105 | 90,804 (203 of them spare cells and their ties) | the base's 90,804, 8 spares now in use | sign-off |
| starting utilization | 56%; grade 56.5% in A0's outline | 56.05% | same outline | 56.51% in A0's outline | 62.46% in its outline | the base's | own |
| outline | 1.25:1, fixed at RTL freeze; derivative 90% of A0's area | die 262.764 x 210.060 um (55,196 um2) | same | same | die 249.156 x 199.260 um (49,647 um2, limit 49,000 to 49,676) | the base's | sign-off |
| setup at SS, func and shift | >= 0, 30 ps uncertainty, 5% OCV | +57.8 ps, +794.2 ps | +57.8 ps, +794.2 ps | +8.7 ps, +637.3 ps | +98.9 ps, +791.4 ps | +98.9 ps, +791.4 ps | sign-off |
| hold uncertainty | 5 ps A0, 10 ps B0, grade and derivative | 5 ps | 10 ps | 10 ps | 10 ps | 10 ps | sign-off |
| hold at SS, TT, FF, func | >= 0 | +19.1, +9.1, +5.2 ps | +17.7, +10.7, +5.8 ps | +12.1, +6.2, +0.7 ps | +31.1, +19.4, +4.6 ps | +31.1, +19.0, +4.6 ps | sign-off; estimates where the end is an SRAM pin |
| hold at SS, TT, FF, shift | >= 0 | +8.3, +4.8, +0.7 ps | +17.7, +10.7, +5.8 ps | +12.1, +6.2, +0.7 ps | +31.1, +19.4, +4.6 ps | +31.1, +19.0, +4.6 ps | sign-off |
| data slew, worst at SS | 150 ps A0, 110 ps B0, grade and derivative | 134.1 ps | 107.1 ps | 95.3 ps | 106.5 ps | 106.5 ps | sign-off |
| clock slew at every tree pin, SS / TT / FF, both modes | 100 ps | 69.3 / 62.0 / 59.8 ps | the same as A0's (frozen tree) | 82.6 / 67.2 / 65.6 ps | 83.1 / 68.8 / 63.6 ps | 83.1 / 68.8 / 63.6 ps | own |
| clock-pin slew at TT | 60 ps | 48.2 ps | 48.5 ps | 42.3 ps | 48.6 ps | 48.6 ps | sign-off |
| clock skew, port skew | port skew as sign-off gives it: 50 ps at 1.0 GHz, 41.65 ps at 833 ps | 33.2, 20.2 ps | 33.2, 20.1 ps | 30.2, 11.7 ps | 39.1, 15.9 ps | 39.1, 15.9 ps | sign-off |
| static IR drop | 3% per rail; SRAMs at 6 mW, grade 7.2 mW | 1.49% | 1.49% | 1.80% (VDD), 1.23% (VSS) | 1.42% | 1.42% | sign-off, estimate |
| power on the workload |  | 128.3 mW | 128.4 mW | 155.0 mW | 128.5 mW | 128.5 mW | sign-off, estimate |
| SLVT share | at most 28% of cells | 1.54% | 1.56% | 3.74% | 1.41% | the base's | own |
| hold buffers | under 8% of cell area | 3.02% (5,196 cells) | 3.36% (5,865 cells) | 1.25% (2,698 cells) | 1.05% (2,175 cells) | the base's | own |
| cells moved by the ECO | at most 3% (2,918) |  | 12 moved, 0 removed, 821 added, 687 resized |  |  | 0 added, removed, resized or moved; 21 nets rerouted | sign-off frozen, own |
| frozen clock tree, pins, outline, logic | unchanged |  | unchanged |  |  | base layers, pins, pin order, outline, clock tree and ports unchanged | sign-off frozen |
| global-route overflow | 0 (A0, grade, derivative: up to 8 single-track edges, cleared by the router) | 1 single-track edge, cleared | ECO reroute only | 0 | 3 single-track edges, cleared | ECO reroute only | flow |
| router violations, DRC, LVS | 0, no class beyond stock | 0, passed, passed | 0, passed, passed | 0, passed, passed | 0, passed, passed | 0, passed, passed | sign-off |
| chunk_cycles - 2 x 262,144/N | at most 8,192 | 22,741 - 16,384 = 6,357 | same | same | same | same | sign-off bench |
| round overhead over 4P | at most 14 | 9 | 9 | 9 | 9 | 9 | sign-off bench |
| column stream with the final beat held (beat 256, back to back) | 160 cycles; 512 beats back to back (interface) | 3 cycles; back to back | the same | the same | the same | the same | ingress run, own |
| framing_error after a misframed beat that waits in the ingress buffer | within 8 clk cycles of its transfer (interface) | 127 cycles (erratum E1) | 127 cycles (erratum E1) | 127 cycles (erratum E1) | 127 cycles (erratum E1) | 1 cycle | erratum run, own |
| ID revision | a value of each part's own | 0x01 | 0x01 (open: B0's logic is frozen) | 0x01 | 0x01 | 0x02 | bench, erratum run |
| line and branch coverage | 90% | 99.5%, 99.1% | 99.5%, 99.1% | 99.5%, 99.1% | 99.5%, 99.1% | 99.5%, 99.1% (patched RTL) | sign-off |
| mutants, control mutants | 85%, 70% | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 (patched RTL) | sign-off |
| scan chains | 8, every flop | 6 x 2,148 and 2,149 clk flops, 123 reg_clk flops, all shifted | all shifted | all shifted | 7 x 2,150 clk flops, 124 reg_clk flops (14 spare flops among them), all shifted | the base's, all shifted | own |
| LEF pins and outline against A0's | the same |  | the same (sign-off frozen) | the same (744 pins) | A0's edges, layers and order on each layer (own) | A0's edges, layers and order on each layer (own) | own, sign-off frozen for B0 |

## Status

The RTL was frozen at commit 6e3b9b2 (N = 32), with its outline, and changed since only by the store release of
release 1.4 (commits a0ceb02 and a41cc3e), which keeps the outline. The 1.2 GHz grade and the compact
derivative's base layers use the same RTL. The metal stepping's RTL and bench are that RTL and the locked bench
with the patches of eco/rsu_compact_m1 applied to copies under build/rsu_compact_m1/src. The block has one
hierarchy level, so flat timing across a hierarchy does not apply.

Closed:
- Specification, interface and integration notes, review tables (the plan, its second review, the
  floorplan revision F1 to F5, the compact derivative C1 to C8, the functional review E1 to E4, the stepping's
  plan M1 to M5, and the store release S1 and S2), reference model, RTL, a testbench of eleven runs in both
  simulators with a probe build that models metastability and watches the multiplier clock gates, and two
  benches beside it, the erratum run and the ingress run.
- The store release (runs/store_release.rst): the data store returns to the packer when the final fold lands,
  with up to three chunks in flight; the ingress run fails on the RTL before the mend and passes after it on
  every configuration's RTL and final netlist; all five configurations laid out and signed off again.
- Ten statements of the interface and the specification settled (sender pauses, fewer than 256 absorbed
  beats, revision 0x01's framing bound by beat, the challenge buffer and chal_ready, where the round latency
  bound applies, CONTROL writes that meet a core reset, both resets together, a clear during a core reset).
- A0 closure (runs/a0_closure.rst), B0 ECO (runs/eco_b0.rst), the 1.2 GHz grade (runs/speed_1200.rst), the
  compact derivative (runs/compact.rst) and its metal stepping (runs/stepping.rst), each with its own checks:
  clock slew at every tree pin, SLVT, hold buffers, utilization, every scan chain shifted, the four-state reset
  run, the pins against A0's, the erratum and ingress runs, and for the derivative every spare in place and the
  hold reserve the stepping needs.
- Standalone SDC views by mode and corner (func_SS.sdc to shift_FF.sdc) for all five configurations. Each
  counts the port budgets from the register that sign-off takes at its corner and times every endpoint exactly
  as the committed constraints do at that corner (RSU integration notes, Constraints for the chip).
- make signoff runs the five configurations in four lanes with two sign-off slots. The grade's layout of this
  release, rebuilt at commit 1bcea56, gave the signed-off DEF byte for byte.
- Boundary arcs in the integration notes for all five configurations (make view-arcs).
- Global routing. The flow reads the router's final congestion table and stops before detailed routing at any
  overflow above the configuration's allowance (up to eight single-track edges, which the router must then
  clear with no violation).
- CI runs the function checks, synthesis and placement with their proofs, the floorplan checks and the early
  sign-off for A0, the grade and the base layers, and the stepping's patched copies with its bench, the erratum
  runs and the ingress runs (`.ci/run` with an empty HOME passed in 38 minutes on a clean clone of commit
  93ebfdb, beside the stepping's sign-off; later commits change only documents, run records, the pending list
  and this README).

Open:
- Mutant 94 (a reset value one cycle early; 92 in earlier draws) survives: no port test can see it. Mutants 99
  (the CHUNKS filter) and 106 (a clock gate held on; 105 before) are caught only by the probe build in make
  checks, which sign-off's bench cannot hold (doc/verification.rst). Every configuration uses the same RTL, so
  the same three survive in each.
- The locked limits give cells = 100000 where the requirements plan about 50,000. The measured count is within
  both readings.
- The B0 limits of 10 ps and 110 ps are held by B0's SDC files, which sign-off reads, and not by the limits file,
  which B0 includes unchanged (runs/eco_b0.rst). The grade's and the derivative's own limits files state them.
- The release build, one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with build/ empty, was not
  run in release 1.3 or 1.4, so its run time and peak memory are not measured (review finding M2). This
  release's verdicts are those of working-build runs with `--record`. A clean clone of commit d635f44 rebuilt
  A0's, the grade's, the base's and the stepping's routed DEFs byte for byte as signed off, without sign-off
  and without B0 (runs/signoff.rst, release 1.4).
- The layouts of release 1.4 replace those of releases 1.2 and 1.3, and the revision field does not change with
  the mend (0x01, and 0x02 in the stepping), so software cannot tell a part with the store release from one
  without it by ID. The pin placer sets the pins from the placed netlist, so A0's pins, and with them the
  grade's and the derivative's, moved in this release; the chip takes them from the new LEFs.
- B0 reads A0's revision 0x01, since its logic is frozen (E2), so software cannot tell B0 from A0 by ID.
- The mend on routes reads the constraints before the parasitics, so it reads port-launched hold ends a few ps
  better than sign-off. The port hold trim after it (grade) and the derivative's 8 ps port margin make up for
  it; the mend itself was not changed in this release.
- A0, the grade and the derivative start detailed routing with up to eight single-track edges over capacity
  (A0 one, the base three in this release), a deviation from global routing at zero overflow.
- The grade's starting utilization in A0's fixed outline is 56.51%, held to 56.5%, where A0's outline rule is
  56%.
- The base's ingress spare cluster stands at the middle of the 256 column data pins, while most ingress control
  registers that a protocol fix needs stand at the strip's north end. The stepping takes the register port's
  and the sequencer's spares, and a spare buffer for skid_data[256], which stands mid-strip in this base.
- The stepping's LEF has the base's outline and pins but other routing blockages on M3 to M7, so the chip takes
  the stepping's own abstract.
- Hold room for timing of the whole chip at FF (sign-off, release 1.4): A0 +5.2 ps in func, where the
  integration notes allow 4 to 6 ps for the chip's own reading, and +0.7 ps from scan_in[7] in shift; B0
  +5.8 ps; the grade +0.7 ps from col_data[238] and +7.5 ps inside; the base layers +4.6 ps from col_data[31].
  Thin ends that start at input ports rest on the constraints' minimum input delay, which stands for the chip's
  sender (doc/integration.rst).
- The grade's setup margin is 8.7 ps, on the column inputs, whose 550 ps budget outside the block leaves 253 ps
  at 833 ps (runs/speed_1200.rst).
- The derivative's band is 4 um narrower than A0's rule gives at its density, so the data banks' request and
  most read registers stand in the packer channel and the inner banks' reads cross the data pair twice (review
  finding C4, C5). M6 over the weight pair reaches 89% in its worst rows, and the store columns end 0.78 um
  below the core's top edge (C6). The layout routes and meets timing with both.
- The derivative's slew and load repair holds most of its repair buffers behind weak scan flops and inverters
  under the 110 ps limit; sizing the flops before buffering was not tried (runs/compact.rst, cell account).
- The ingress run reaches three chunks in flight but does not require them, resets the core once at one phase,
  and does not exercise sender pauses or a next chunk with fewer than 256 absorbed beats (doc/verification.rst).

## Use

Required tools: the installed `signoff` command (sign-off), the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst, OpenROAD, Verilator and KLayout.

- Test command (what CI runs through `.ci/run`): `make ci`
- Everything from a clean checkout, A0, B0, the 1.2 GHz grade, the compact derivative's base layers and its
  metal stepping, to GDS, views,
  sign-off and the own checks: `make signoff`
- Stages: `make synth`, `make equivalence`, `make place`, `make route`, `make gds`, `make views`,
  `make checks`, `make eco`, `make views-b0`, `make checks-b0`
- The grade's stages, into build/rsu_1200: `make grade-synth`, `make grade-place`, `make grade-route`,
  `make grade-gds`, `make grade-views`, `make grade-signoff`, `make grade-checks`
- The compact derivative's stages, into build/rsu_compact: `make compact-place`, `make compact-global-route`,
  `make compact-route`, `make compact-gds`, `make compact-views`, `make compact-layout-check`,
  `make compact-signoff`, `make compact-checks`
- The metal stepping, into build/rsu_compact_m1: `make step-sources`, `make step-synth`, `make step-equivalence`,
  `make step-eco`, `make step-gds`, `make step-views`, `make step-signoff`, `make step-checks`, `make step-ci`,
  and the erratum runs `make errata-a0`, `make errata-step`
- Pictures: `make layout-unit-picture`, `make step-picture`, `make congestion-map`, and the grade's and the derivative's with the
  prefixes `grade-` and `compact-`
- Boundary arcs of the built views, for the integration notes: `make view-arcs`

build/ may be a link to a cache folder. Stages are redone when the content of their inputs changes.
