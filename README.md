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

## Release 1.3

Release 1.3 gives the compact derivative base layers with spare cells (rsu_compact) and makes its first
metal stepping (rsu_compact_m1, runs/stepping.rst). The base replaces release 1.2's derivative layout,
which is taken as not yet taped out, so its views, scan chains, clock latencies, boundary arcs and
recorded figures are published again (RSU integration notes). A0, B0 and the 1.2 GHz grade are unchanged.

- Base layers: fourteen clusters of spare cells (189 cells and 14 tie cells, 23.8 um2) over each unit's
  logic and at the port strips, placed after global placement in the emptiest bin near each point, tied
  low, kept through every repair and fill, their 14 flip-flops clock-tree sinks on the scan chains
  (specification, compact derivative). The band measured 0.596 with them against its 0.60 bar, so no flop
  was sized for room. The layout starts detailed routing with 4 single-track edges over capacity, which the
  router clears (runs/compact.rst), and mends hold on routes in two rounds to keep a reserve for the stepping.
- Stepping: E1's fix (framing_error judged at the port a cycle after the transfer) and revision 0x02, as
  patches in eco/rsu_compact_m1 applied to copies, with a reference netlist synthesized from them. A
  connection stage on the base's routed database gives seven spares their functions and moves three pins,
  and the router draws only the 19 changed nets while every other wire is held. No cell is added, removed,
  moved or resized (sign-off's base_layers freeze), and the masks that change are M2 to M7 and V1 to V6.
- The functional review's E1 to E4 are in the interface (errata by revision) and the integration notes. An
  erratum run (tb/rsu_errata_tb.sv) holds each part to its own statement in every configuration's own
  checks, on its RTL and on its final netlist.

Verdicts of this release's runs (working build at commit 60d889f's flow; runs/signoff.rst, release 1.3):

- Compact base layers, signoff/rsu_compact.toml: SIGNOFF PASS (29 passed), own checks PASS (hold reserve +9.5 ps inside the block and +4.4 ps at ports at FF).
- Metal stepping, signoff/rsu_compact_m1.toml: SIGNOFF PASS (30 passed, with the base-layers freeze: 0 cells added, removed, resized or moved, 19 nets rerouted), own checks PASS (7 spares in use, hold reserve +9.5 ps and +4.4 ps, the erratum run at revision 0x02).
- With the release bars, in the same working build against the committed record rows: the base SIGNOFF PASS
  (30 passed) and the stepping SIGNOFF PASS (31 passed; lock, frozen, goals and record judged).
- A0, B0 and the 1.2 GHz grade: rebuilt from a clean clone with build/ empty (commit 00d5614, and the grade
  again at 60d889f after the hold mend's change), their synthesized netlist and routed DEFs equal release 1.2's
  byte for byte (A0's netlist 1a6c4c1a..., A0's DEF
  856788b7..., B0's DEF 2272a357..., the grade's DEF 68d6c0bb...), so release 1.2's SIGNOFF PASS stands for
  them. Their sign-off was not run again in this release; their erratum runs (revision 0x01, RTL and final
  netlist) pass.
- The base's and the stepping's layouts were rebuilt in that clean clone and are byte-identical to the
  working build's (base routed DEF 16441e3c..., stepping routed DEF 4c59e4f6..., stepping reference netlist b48fa8fc...; the GDS files carry their write time and so differ).

Not done in this release: the release build itself. One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout with build/ empty, which signs every configuration off once with the release bars against
the committed record rows, was not run, because with five sign-off runs at two at a time it takes about
three hours, and it could not end inside this working session. Its run time and peak memory are therefore
not measured (review finding M2 stays open).

## Targets and results

Figures that rest on the typical-only SRAM views (timing through the memories, power, IR drop) are
estimates. "sign-off" is the run named above, "own" a script of make checks, make checks-b0, make
grade-checks, make compact-checks or make step-checks. A0's and B0's figures are those of release 1.0, and
the grade's those of release 1.1, which the byte-identical rebuilds repeated. The base layers' and the
stepping's figures are those of this release's working-build sign-off runs and own checks.

| Target | Limit | A0 | B0 | 1.2 GHz grade | Compact base layers (1.3) | Metal stepping m1 | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| clk period | 1.0 ns; grade 0.833 ns | 1.0 ns | 1.0 ns | 0.833 ns | 1.0 ns | 1.0 ns | sign-off |
| subfield multipliers N | 32 to 128, nearest 50,000 cells | 32 | 32 | 32 | 32 | 32 | size trials |
| synthesized cells | about 50,000 planned | 71,967 (planned size corrected) | 71,967 | 72,246 (high effort) | 71,967 (A0's netlist) | 72,354 (reference: the patched RTL synthesized) | sign-off |
| routed standard cells |  | 95,146 (taps and fill aside) | 95,932 | 99,314 | 91,917 (203 of them spare cells and their ties) | the base's 91,917, 7 spares now in use | sign-off |
| starting utilization | 56% | 56.02% | same outline | 56.46% in A0's outline | 62.42% in its outline | the base's | own |
| outline | 1.25:1, fixed at RTL freeze; derivative 90% of A0's area | die 262.764 x 210.060 um (55,196 um2) | same | same | die 249.156 x 199.260 um (49,647 um2, limit 49,000 to 49,676) | the base's | sign-off |
| setup at SS, func and shift | >= 0, 30 ps uncertainty, 5% OCV | +37.1 ps, +789 ps | +37.1 ps, +789 ps | +10.4 ps, +641.7 ps | +48.9 ps, +780.3 ps | +48.9 ps, +780.2 ps | sign-off |
| hold uncertainty | 5 ps A0, 10 ps B0, grade and derivative | 5 ps | 10 ps | 10 ps | 10 ps | 10 ps | sign-off |
| hold at SS, TT, FF, func | >= 0 | +21.4, +14.1, +9.7 ps | +22.9, +9.1, +4.7 ps | +22.6, +15.2, +7.1 ps | +30.0, +18.4, +6.8 ps (inside the block at FF: +9.5 ps) | +30.0, +18.4, +6.9 ps (inside the block at FF: +9.5 ps, at least 7 ps) | sign-off; the grade's FF end is an SRAM pin, estimate |
| hold at SS, TT, FF, shift | >= 0 | +9.7, +6.8, +0.5 ps | +22.9, +9.1, +4.7 ps | +22.6, +15.2, +6.9 ps | +25.4, +13.3, +4.4 ps | +25.6, +13.3, +4.4 ps (at ports at least 3 ps) | sign-off |
| data slew, worst at SS | 150 ps A0, 110 ps B0, grade and derivative | 111.4 ps | 104.4 ps | 95.0 ps | 105.0 ps | 105.0 ps | sign-off |
| clock slew at every tree pin, SS / TT / FF, both modes | 100 ps | 66.2 / 55.6 / 53.3 ps | same | 86.0 / 71.7 / 66.6 ps | 78.4 / 69.4 / 66.9 ps | 78.4 / 69.4 / 66.9 ps | own |
| clock-pin slew at TT | 60 ps | 46.6 ps | 46.6 ps | 43.3 ps | 44.7 ps | 44.7 ps | sign-off |
| clock skew, port skew | port skew as sign-off gives it: 50 ps at 1.0 GHz, 41.65 ps at 833 ps | 24.9, 9.6 ps | 24.9, 9.6 ps | 27.7, 12.1 ps | 27.9, 9.6 ps | 27.9, 9.5 ps | sign-off |
| static IR drop | 3% per rail; SRAMs at 6 mW, grade 7.2 mW | 1.48% | 1.48% | 1.79% (VDD), 1.24% (VSS) | 1.42% (VDD), 1.18% (VSS) | 1.42% (VDD), 1.18% (VSS) | sign-off, estimate |
| power on the workload |  | 128.6 mW | 128.7 mW | 154.5 mW | 130.3 mW | 130.3 mW | sign-off, estimate |
| SLVT share | at most 28% of cells | 1.64% | 1.63% | 7.60% | 0.76% | 0.76% | own |
| hold buffers | under 8% of cell area | 2.51% (4,383 cells) | 2.92% (5,162 cells) | 1.15% (2,358 cells, 717 of them the mend on routes) | 1.44% (3,019 cells, two rounds of the mend on routes) | the base's | own |
| cells moved by the ECO | at most 3% (2,854) |  | 1 |  |  | 0 added, removed, resized or moved; 19 nets rerouted | sign-off frozen, own |
| frozen clock tree, pins, outline, logic | unchanged |  | unchanged |  |  | base layers, pins, pin order, outline, clock tree and ports unchanged | sign-off frozen |
| global-route overflow | 0 | 0 (final table) | ECO reroute only | 0 (final table) | 4 single-track edges, allowed up to 8 (runs/compact.rst); the router cleared them | ECO reroute only | flow; runs/speed_1200.rst, runs/compact.rst |
| router violations, DRC, LVS | 0, no class beyond stock | 0, passed, passed | 0, passed, passed | 0, passed, passed | 0, passed, passed | 0, passed, passed | sign-off |
| chunk_cycles - 2 x 262,144/N | at most 8,192 | 22,741 - 16,384 = 6,357 | same | same | same | same | sign-off bench |
| round overhead over 4P | at most 14 | 9 | 9 | 9 | 9 | 9 | sign-off bench |
| framing_error after a misframed beat that waits in the ingress buffer | within 8 clk cycles of its transfer (interface) | 127 cycles (erratum E1) | 127 cycles (E1) | 127 cycles (E1) | 127 cycles (E1) | 1 cycle | erratum run, own |
| ID revision | a value of each part's own | 0x01 | 0x01 (open: B0's logic is frozen) | 0x01 | 0x01 | 0x02 | bench, erratum run |
| line and branch coverage | 90% | 99.5%, 99.1% | same | 99.5%, 99.1% | 99.5%, 99.1% | 99.5%, 99.1% (patched RTL) | sign-off |
| mutants, control mutants | 85%, 70% | 30 of 30, 17 of 20 | same | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 (patched RTL) | sign-off |
| scan chains | 8, every flop | 7 x 2,148 or 2,149 clk flops, 123 reg_clk flops, all shifted | all shifted | all shifted | 6 x 2,150 and 2,151 clk flops, 124 reg_clk flops, all shifted | the base's, all shifted | own |
| LEF pins and outline against A0's | the same |  | the same (sign-off frozen) | the same (744 pins) | A0's edges, layers and order on each layer (own) | A0's edges, layers and order on each layer (own) | own, sign-off frozen for B0 |

## Status

The RTL is frozen at commit 6e3b9b2 (N = 32), and the 1.2 GHz grade and the compact derivative's base
layers use it unchanged. The metal stepping's RTL and bench are that RTL and the locked bench with the
patches of eco/rsu_compact_m1 applied to copies under build/rsu_compact_m1/src. The block has one hierarchy level, so flat timing across a hierarchy does not apply.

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
- Release 1.3's base layers and metal stepping: the spare plan derived from the data flow and its room in the
  band measured at placement and global route before the first full layout (review finding M4); the base's
  own checks with the spares (every chain shifted at its new length, SLVT, hold buffers, utilization, clock slew
  at every tree pin, the four-state reset run, the pins against A0's, every spare in place, tied and open, and
  the hold reserve of at least 7 ps inside the block and 3 ps at ports at FF, measured +9.5 and +4.4 ps);
  the stepping's patches, reference netlist and its proof, the connection stage naming each spare's
  function, the held-wire route (0 cells added, removed, resized or moved, 19 nets rerouted, every other wire
  identical), sign-off with the base-layers freeze, and its own checks (the base's, 7 spares in use, the hold
  reserve); review findings M1, M3, M4 and M5 (doc/design_review.rst).
- Functional findings E1 to E4: E1's measured bound (127 clk cycles from the transfer to framing_error) as the
  erratum of revision 0x01, fixed in the stepping (1 cycle), with the erratum run in every configuration's own
  checks on its RTL and final netlist; each part's revision in the register map; repeated clears and CONTROL
  writes during a core reset in the interface and integration notes.
- Standalone SDC views by mode and corner (func_SS.sdc to shift_FF.sdc) for all five configurations. Each
  counts the port budgets from the register that sign-off takes at its corner and times every endpoint exactly
  as the committed constraints do at that corner (RSU integration notes, Constraints for the chip).
- make signoff runs the five configurations in four lanes with two sign-off slots, each layout with its
  released or pinned thread counts, and A0's, B0's and the grade's layouts equal release 1.1's and 1.2's
  (clean rebuilds of commits 00d5614 and 60d889f). It has not yet been run whole with five configurations
  (see Open).
- Boundary arcs in the integration notes for all five configurations (make view-arcs).
- Global routing. The flow reads the router's final congestion table and stops before detailed routing at any
  overflow, except the derivative's base layers, which may start with up to eight single-track edges over and
  must then end with no router violation.
- CI runs the function checks, synthesis and placement with their proofs, the floorplan checks and the early
  sign-off for A0, the grade and the base layers, and the stepping's patched copies with its bench and the
  erratum runs (`.ci/run` with an empty HOME passed in 22 minutes on a clean clone of commit 707204d; later
  commits change only documents, run records and this README).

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
- The release build of release 1.3 was not run: one `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout with build/ empty, which signs each configuration off once with the release bars against the
  committed record rows, takes about three hours for five configurations at two sign-off runs at a time, which
  did not fit this release's working time. Its run time and peak memory are not measured (review finding M2).
  The base's and the stepping's verdicts are those of their working-build sign-off runs, whose layouts a clean
  rebuild reproduced byte for byte, and A0's, B0's and the grade's rest on release 1.2's sign-off of the same
  layouts.
- B0 reads A0's revision 0x01, since its logic is frozen (E2), so software cannot tell B0 from A0 by ID.
- The base's ingress spare cluster stands at the middle of the 256 column data pins, while the ingress control
  registers that a protocol fix needs stand at the strip's north end. The stepping's E1 fix therefore took the
  register port's and the sequencer's spares, after a first assignment from the ingress cluster left 47 pins
  over the 110 ps slew limit (runs/stepping.rst). A later base should place each port cluster at its port's
  control registers.
- The base layers start detailed routing with 4 single-track edges over capacity (runs/compact.rst), a
  deviation from global routing at zero overflow; two principled changes (router capacity, routability-driven
  placement) did not remove them.
- The stepping's LEF has the base's outline and pins but other routing blockages on M3 to M7, so the chip takes
  the stepping's own abstract.
- Hold room for timing of the whole chip: on paths launched inside the block, A0 keeps +9.8 ps at FF, B0
  +10.9 ps, the grade +7.1 ps (an SRAM pin, estimate), the base layers and the stepping +9.5 ps. The thinnest
  ends of A0 (+0.5 ps, scan_in[1] in shift), B0 (+4.7 ps, reg_req) and the base and stepping (+4.4 ps,
  scan_in[7] in shift) start at input ports, where the constraints' minimum input delay stands for the chip's
  sender (doc/integration.rst).
- The grade's setup margin is 10.4 ps, on the column inputs, whose 550 ps budget outside the block leaves 253 ps
  at 833 ps (runs/speed_1200.rst).
- The derivative's band is 4 um narrower than A0's rule gives at its density, so the data banks' request and
  most read registers stand in the packer channel and the inner banks' reads cross the data pair twice (review
  finding C4, C5). M6 over the weight pair reaches 89% in its worst rows, and the store columns end 0.78 um
  below the core's top edge (C6). The layout routes and meets timing with both.
- The base layers' slew and load repair holds 14,508 buffers (1,741 um2), most behind weak scan flops and
  inverters under the 110 ps limit. The spares did not need the room, so sizing the flops before buffering was
  not tried, nor the tree's leaf sizes (runs/compact.rst, cell account).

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
