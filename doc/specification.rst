RSU specification
=================

The ring-switching and packing unit (RSU) takes one witness chunk of sixteen GF(2^8) columns of 1,024 bytes each.
It packs the chunk into 1,024 GF(2^128) rows, computes the ring-switching tensor of those rows against an
evaluation point, and then runs the ten-round sumcheck on the packed rows against the batched weights. The
accelerator carries 16 copies of the block, each fed by one HBM3E pseudo-channel. Columns enter on the west edge
from the memory fabric. Challenges enter and results leave on the east edge, which faces the Fiat-Shamir
transcript unit. The transcript itself is outside the block.

We harden the block flat in ASAP7 at 1.0 GHz, with about 50,000 placed cells and twelve SRAM macros. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF. The ports, beat formats, registers and reset behaviour
seen from outside are given in the RSU interface specification.

Arithmetic
----------

Tower field
~~~~~~~~~~~

The fields form the binary tower.

- T0 = GF(2), and T(k+1) = T(k)[X_k] / (X_k^2 + X_(k-1) X_k + 1) with X_(-1) = 1.
- An element a0 + a1 X_k of T(k+1) is stored with a0 in the low half of its bits.
- GF(2^8) is T3 and GF(2^128) is T7. A GF(2^128) element is sixteen GF(2^8) coordinates, byte u at bits
  8u+7..8u.

The product in T(k+1) is formed from three products in T(k) (Karatsuba):

- m0 = a0 b0, m1 = a1 b1, m2 = (a0 + a1)(b0 + b1)
- low half = m0 + m1
- high half = m2 + m0 + m1 + m1 X_(k-1), where X_(k-1) in T(k) has low half 0 and high half 1

For k = 0 the factor X_(-1) is 1 and the high half reduces to m2 + m0. A T3 scalar times a T7 element scales
each byte of the element by the scalar, so the subfield array needs only GF(2^8) multipliers.

Chunk arithmetic
~~~~~~~~~~~~~~~~

- A chunk is columns c = 0..15 of 1,024 bytes each. Packed row v is t(v), the sixteen bytes col_0[v] to
  col_15[v] with byte c at bits 8c+7..8c.
- The evaluation point r_0..r_9 holds the row variables (bit k of v belongs to r_k). The first weight table is
  W[v] = prod_k (v_k ? r_k : 1 + r_k). It is built in place by doubling: for k = 0..9 and j < 2^k,
  W[j + 2^k] = W[j] r_k and then W[j] = W[j] + W[j] r_k. This takes 1,023 multiplications.
- The tensor is S[i][j] = sum over v of W[v]_i t(v)_j in GF(2^8), for i, j = 0..15. It is 256 bytes (2,048
  bits) and is held in flops.
- The batching challenges b_0..b_3 give E[u] = eq(b, u) for u = 0..15, built by the same doubling with bit k of
  u belonging to b_k (15 multiplications).
- The sumcheck weight is A[v] = sum over u of W[v]_u E[u], where the byte W[v]_u scales each byte of E[u].
- The claim C_1 = sum over v of t(v) A[v] equals sum over u of E[u] times row u of S. The transcript checks it
  from the tensor beats alone.

Sumcheck
~~~~~~~~

Round k = 1..10 binds row bit k-1. With the current tables T (packed rows) and A of 2P entries, pair j is
(T[2j], T[2j+1]) and (A[2j], A[2j+1]), and the round polynomial is g(X) = c0 + c1 X + c2 X^2 with

- c0 = sum T[2j] A[2j]
- c2 = sum (T[2j] + T[2j+1]) (A[2j] + A[2j+1])
- c1 = sum T[2j] (A[2j] + A[2j+1]) + (T[2j] + T[2j+1]) A[2j]

The block sends c0 and c2 only. The sum over the round's variable must give the running claim, g(0) + g(1) =
C_k. Since g(0) = c0 and g(1) = c0 + c1 + c2, the two c0 terms cancel in characteristic 2 and leave
c1 + c2 = C_k, so the transcript recovers c1 = C_k + c2.

On challenge rho_k the tables fold in place, T[j] = T[2j] + rho_k (T[2j] + T[2j+1]) and likewise A. The next
claim is C_(k+1) = g(rho_k) = c0 + c1 rho_k + c2 rho_k^2, and it equals the sum of T[j] A[j] over the folded
tables. After rho_10 a single entry remains in each table, and the final beat carries T[0] and A[0]. The
transcript checks T[0] A[0] = C_11, the last round's g(rho_10).

Reference model
~~~~~~~~~~~~~~~

The reference model (model/rsu_model.py, plain Python 3) computes a chunk's 19 result beats from its 512 column
beats and 24 challenges, in the order and format that the result port gives them. It builds the GF(2^8) table
from the tower definition and multiplies in GF(2^128) by Karatsuba down to that table. While it runs, it checks
the claim identity from both sides, c1 = C_k + c2 and g(0) + g(1) = C_k in each round, that the folded tables
sum to g(rho_k), that T[0] A[0] equals g_10(rho_10), and that T[0] and A[0] equal the multilinear extensions of
t and A at (rho_1..rho_10).

``python3 model/rsu_model.py --selftest`` also checks the multiplier against a second reading of the definition
(no Karatsuba), X_k^2 = X_(k-1) X_k + 1 at each level, a^(2^n - 1) = 1 in both fields, the column packing, W
and E against their direct products, the array's multiplier-to-byte map at N = 32, 64 and 128, and the
known-answer files. It exits with a non-zero status on any failure, and it failed as intended on a multiplier
without the m1 X_(k-1) term. ``python3 model/rsu_model.py --write-cases tests/cases`` writes the known answers
(GF(2^8) and GF(2^128) products, and one whole chunk from a fixed seed), and ``--results COLUMNS CHALLENGES``
prints the result beats of any chunk given as two hex files.

Chunk sequence
--------------

A chunk moves through the block in nine steps. The beat formats are given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 62

   * - Step
     - Port
     - Beats
     - Work
   * - 1
     - challenge in
     - 10
     - evaluation point r_0..r_9
   * - 2
     - column in
     - 512
     - 16 columns of 1,024 bytes, in 4 blocks of 256 rows, column 0 first in each block
   * - 3
     -
     -
     - the weight expander builds W in the weight store while the packer fills the data store
   * - 4
     -
     -
     - the subfield array accumulates S, one packed row every 256/N cycles
   * - 5
     - result out
     - 8
     - the tensor S, two rows a beat
   * - 6
     - challenge in
     - 4
     - batching challenges b_0..b_3
   * - 7
     -
     -
     - the expander forms E in the accumulator, and the array in batching mode turns W into A in place
   * - 8
     - result out
     - 1
     - round 1 polynomial
   * - 9
     - challenge in, result out
     - 10, 10
     - rho_1..rho_9 each give the next round polynomial, and rho_10 gives the final beat with res_last

A challenge is consumed when the block reaches its step, and it can arrive early. The tensor beats must leave
before step 7, because E is built in the accumulator that holds S. Columns of the next chunk can arrive while the
data store still holds the current chunk, and the transpose memories absorb up to 256 of them.

The data store goes back to the packer at the final fold, since the final beat's T[0] and A[0] are held in the
sumcheck engine's registers. The next chunk's rows are therefore packed while the final beat waits on the result
port, and a third chunk can start before that beat is accepted. The sequencer counts the chunks that have
started at the column port and not ended, up to three, for STATUS.busy and the enable rules.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Unit
     - Job
     - Planned cells (N = 64)
   * - column packer
     - ingress skid, four 64x256 transpose memories in two ping-pong halves, a 16 x 16 byte corner-turn register
       (2,048 flops), two packed rows per cycle into the data store
     - 5,500
   * - data store
     - four 256x128 memories, bank muxes, read registers
     - 2,000
   * - weight store
     - four 256x128 memories, bank muxes, read registers
     - 2,000
   * - weight expander
     - one pipelined GF(2^128) multiplier (3 stages, about 12,700 gates and 1,650 pipeline flops), doubling
       schedule for W, E for the batching step, in-place writes
     - 15,000
   * - subfield multiply array
     - N GF(2^8) multipliers (about 150 cells each with operand flops and select), the 2,048-bit accumulator with
       its XORs, load muxes and drain (about 8,000 cells at any N), XOR trees for batching mode
     - 17,600
   * - sumcheck engine
     - one pipelined GF(2^128) multiplier, pair registers, fold adders, c0 and c2 accumulators
     - 16,500
   * - sequencer
     - chunk phase control, port handshakes, progress counters
     - 800
   * - register port
     - reg_clk request/acknowledge port, CONTROL, STATUS, ID and CHUNKS, synchronizers
     - 700
   * - result and challenge ports
     - 256-bit result mux and skid buffer, 128-bit challenge skid buffer
     - 1,500

Multiplier m of the array is (i, g) with i = 0..15 and g = 0..N/16-1. In phase p = 0..256/N-1 of a row it
multiplies W[v]_i by byte j = (256/N) g + p of its second operand. Each (i, j) pair is covered once per row.

- In tensor mode the second operand is the packed row, and the product is XORed into S[i][j].
- In batching mode the accumulator holds E (E[u] in row u, loaded after the tensor has drained), the second
  operand is S[i][j] itself, and the products are XOR-reduced over i to give byte j of A[v].

Each weight byte W[v]_i therefore fans out to N/16 multipliers and each packed-row byte to 16.

N is 32, 64 or 128, planned at 64. The estimate totals about 61,600 cells at N = 64, 56,800 at N = 32 and
71,200 at N = 128, with about 13,800 flops. The first synthesis counts the cells, and N is set to the value whose
placed count comes nearest 50,000. If that count is still far from 50,000, we correct the planned size to it and
pad or cut nothing. The throughput budget below follows N.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 8 48

   * - Group
     - Kit macro
     - Size (um)
     - Count
     - Access
   * - transpose
     - fakeram7_64x256
     - 33.25 x 46.80
     - 4
     - two per ping-pong half, the write half takes one beat a cycle, the read half gives two words a cycle
   * - data
     - fakeram_256x128
     - 16.72 x 84.00
     - 4
     - the packer writes two rows a cycle, the array reads one row per 256/N cycles, the sumcheck makes two reads
       and one write per pair
   * - weight
     - fakeram_256x128
     - 16.72 x 84.00
     - 4
     - the expander makes one read and two writes per product, the array one read per row (and one write in
       batching mode), the sumcheck as for data

- All macros are single-port with full-word writes and a registered read. Row v lives in bank v[1:0] at address
  v[9:2] in both stores.
- Each macro sits behind a wrapper, and its read data is captured in flops beside the macro before any mux. The
  behavioural models of both macros are our own, since fakeram7_64x256 ships none.
- A store client issues a read in cycle t and sees its word in cycle t+3 (one request register in the store,
  the macro, and the read register). A write in cycle t is seen by reads issued from cycle t+1 on.
- The kit gives typical-only Liberty views for the macros (218 ps clock to output). Sign-off derates them by 10%,
  and the figures that rest on them are estimates. That covers the macro timing paths, the 6 mW a macro that
  we assume for power, and the IR-drop figures.

Throughput and latency
----------------------

Chunk interval
~~~~~~~~~~~~~~

The sustained workload offers columns every cycle and each challenge in the cycle after the result beat that it
depends on. It reports

- ``FIGURE chunk_cycles``, the mean interval between the final beats of consecutive chunks,
- ``FIGURE subfield_multipliers``, N as read from the ID register,
- ``FIGURE round_overhead_cycles``, defined under round latency below.

The two array passes take 2 x 1,024 rows x 256/N cycles = 2 x 262,144/N cycles, and everything else must fit in
8,192 cycles, so the limit is chunk_cycles - 2 x 262,144/N <= 8,192. The budget per phase is:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Phase
     - N = 32
     - N = 64
     - N = 128
   * - evaluation point and W build
     - 1,100
     - 1,100
     - 1,100
   * - tensor pass (1,024 rows x 256/N, plus 24 to fill and drain)
     - 8,216
     - 4,120
     - 2,072
   * - tensor drain, batching challenges, E
     - 60
     - 60
     - 60
   * - batching pass
     - 8,216
     - 4,120
     - 2,072
   * - round 1 (512 pairs x 4, plus 12)
     - 2,060
     - 2,060
     - 2,060
   * - rounds after rho_1..rho_10 (sum of 4P + 14, P = 512 down to 1)
     - 4,232
     - 4,232
     - 4,232
   * - total
     - 23,884
     - 15,692
     - 11,596
   * - limit (2 x 262,144/N + 8,192)
     - 24,576
     - 16,384
     - 12,288
   * - margin
     - 692
     - 692
     - 692

The work outside the array passes is 7,500 cycles at any N, which leaves 692 cycles of margin. Column ingress
of the next chunk (512 beats, at most about 640 cycles with the read-out of absorbed blocks) runs under the W
build and does not add to the interval. The W build figure assumes the expander's bank schedule of about 1,050
cycles plus the ten challenge beats.

Round latency
~~~~~~~~~~~~~

Each challenge depends on the previous round polynomial, which puts the round latency on the chunk's critical
path. For a challenge rho_k that folds P pairs (P = 512 for rho_1 down to 1 for rho_10), latency counts from the
cycle in which the challenge is accepted to the cycle in which the beat that it produces is accepted with
res_ready high. It must be at most 4P + 14 cycles, and ``round_overhead_cycles`` is the largest (latency - 4P)
over rho_1..rho_10 of every chunk in the run. The bound holds for a challenge accepted after the beat that it
depends on has been accepted. Its beat is first offered within 4P + 14 cycles whatever res_ready has done, and
is accepted in that cycle if res_ready is 1. Round 1's beat follows the batching pass and is not a folding round, so
it is not counted.

The 14 cycles split into the challenge input register (1), the sumcheck engine (12, from its ch_valid and
ch_ready to its beat_valid) and the result output register (1). With a single multiplier of depth D and the
next pair prefetched before the challenge arrives, the engine's path is fold D, pair register 1, polynomial D and
accumulate 1. At D = 3 the whole overhead is 1 + 3 + 1 + 3 + 1 + 1 = 10, and 4 cycles remain. D must stay at 3 or
below.

Ingress rate
~~~~~~~~~~~~

The packer accepts a chunk's 512 column beats back to back when it starts empty and the data store is free. That
is the pseudo-channel rate (32 DQ at 8 Gb/s, 256 bits at 1 GHz), and the testbench asserts it. The corner turn
has no slack at this rate, since it writes two packed rows a cycle with odd and even columns in different
transpose memories. A chunk that arrives while the data store is busy sees the gaps given in the interface
specification.

The released RTL (revision 0x01) judges col_last when a beat leaves the ingress skid for the transpose memory.
Beats 256 and 257 of a chunk that arrived early wait in the skid while the first absorbed block is read out, so
their framing error is set up to 127 clk cycles after the transfer instead of within 8. The interface
specification gives this as erratum E1 of A0, B0, the 1.2 GHz grade and the compact derivative's base layers,
with its bounds. The metal stepping judges col_last at the port, one cycle after the transfer, against the port's
beat count, and reads revision 0x02.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 18 32 30

   * - Clock
     - Port
     - Period
     - Registers
   * - clk
     - clk
     - 1.0 ns
     - all but the register port
   * - reg_clk
     - reg_clk
     - 4.0 ns, asynchronous to clk
     - register port
   * - shift (mode shift)
     - clk and reg_clk
     - 10 ns on each pin
     - all scan flops

- Modes are ``func`` and ``shift``. In func, scan_en is 0 by case analysis. In shift, scan_en is 1 and both
  clock pins carry the tester's 100 MHz clock.
- Clock gates are wrapped ICG cells with scan_en on their test enable. They cover the accumulator groups, the two
  GF(2^128) multipliers when idle, and the corner-turn register.
- An ICGx1 reaches 100 ps of slew at about 7 fF at SS. Each gate therefore drives only the first buffer of its
  subtree.
- We build the tree to sign-off's ASAP7 clock-pin slew of 60 ps at the typical corner. That is about 80 to 95 ps
  at SS, inside the SDC's 100 ps clock-path limit at all corners. The SRAM clock pins hang on the register tree
  rather than on a separate macro tree.
- The crossings between clk and reg_clk are bounded by set_max_delay of 1.0 ns, which also bounds the skew among
  the bits of the Gray-coded CHUNKS count.

Resets
~~~~~~

- rst_core_n (clk) and rst_reg_n (reg_clk) are active low and asynchronous at the pin. Each passes through a
  three-stage reset synchronizer in its own clock, and the raw pin feeds only the first stage's D input.
- Logic flops reset synchronously from stage 3, and only control flops are reset.
- The port handshake flops (col_ready, chal_ready, res_valid, reg_ack) reset while stage 2 or stage 3 is in
  reset. They enter reset one cycle before the logic behind them and leave it with that logic, so no handshake
  completes on the edge at which the logic enters or leaves reset.
- Core control (CONTROL.enable and the framing-error clear) lives in the clk domain. A register write reaches it
  through a four-phase request and acknowledge, and the core acts when it sees the request high and its own
  acknowledge low. A register reset only drops the request and changes no core state. A write of enable is
  idempotent, so a core reset in mid-handshake that repeats one is harmless. A clear is not idempotent. A
  repeated clear, whether a core reset makes the core act again or the host repeats the write, also clears any
  framing error that arose since the first, and that error is then never seen. Software therefore repeats a
  CONTROL write with bit 1 at 0, or reads STATUS first (RSU interface specification, requests that meet).
- Register reads are served in reg_clk from synchronized copies and work while the core is in reset.
- A core reset discards every beat accepted since the last chunk whose final beat left the block, including
  beats of the next chunk already absorbed. It returns CHUNKS to 0, clears the framing error and sets enable
  to 1. A register reset alone leaves the core's traffic and state as they were.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must be held low for at least 32 ns (8 reg_clk periods, 32 clk periods) with both clocks
running, and at power-up both pins are held low together for at least that long. We derive the figure from the
worst case, which is a joint reset that must clear a stale crossing request left by power-up or by a write in
flight. Times are the latest ones unless marked, count from the pins' falling edge, and use T_reg = 4 ns and
T_clk = 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Event
     - Time
     - Rule
   * - stage 1 of the reg_clk synchronizer captures the low pin (the first edge may go metastable)
     - 8 ns
     - 2 T_reg
   * - stage 3 asserts the register logic reset
     - 16 ns
     - 2 T_reg more
   * - the crossing request flop clears on the next edge
     - 20 ns
     - 1 T_reg
   * - the low request crosses (1.0 ns), is captured and passes the two-flop synchronizer in clk
     - 24 ns
     - 1 ns + 3 T_clk
   * - the core logic leaves reset, at the earliest
     - L + 2 ns
     - 2 T_clk after the rise
   * - so the core still holds its reset when it first sees the request low if
     - L >= 22 ns
     -

- With L = 32 ns the core sees the request low 10 ns before its logic can leave reset, so a stale request
  cannot act on a core that has just been reset.
- The four-phase handshake is back at idle when the register logic leaves reset. The core drops its acknowledge
  by 25 ns, and the low acknowledge has passed the reg_clk synchronizer by 38 ns, before the earliest release of
  the register logic at 32 + 8 = 40 ns.
- A core reset is visible in the registers. The core_in_reset flop and the CHUNKS count change by 6 ns, and the
  register side has taken both (two agreeing samples for CHUNKS) by 24 ns, while the core is still in reset.
- One cycle of stage 3 clears the pipelines, because each pipeline's valid flags are control flops. The
  pipelines therefore add nothing to the length.
- The 32 ns figure is a whole number of periods of both clocks and leaves 10 ns of margin on the joint case.
  The interface therefore counts the two resets as together when rst_reg_n falls no later than 8 ns after
  rst_core_n, which uses 8 ns of that margin. Shorter pulses are not supported.

Floorplan
---------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core is a rectangle 1.25 wide for 1 high, and its size is fixed at RTL freeze. Starting utilization is
(standard-cell area after the scan swap + macro area) / core area = 56%. It is measured at one stage only, at the
floorplan just after the flops are swapped to scan flops and before the tree, repair and taps. Synthesis writes
plain flops, so the core is sized from the synthesized area plus the computed swap difference:

- core area = (A_synth + F x (0.3645 - 0.2916) + 17,460.24) / 0.56 um2, where F is the number of flops that
  the swap changes from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2) and 17,460.24 um2 is the macro area
  (4 x 33.25 x 46.80 + 8 x 16.72 x 84.00)
- width = sqrt(1.25 x core area), height = width / 1.25, each rounded up to the site (0.054 um) and row
  (0.27 um) grid

The rounding moves utilization by less than 0.1 point, and the floorplan check accepts 56% within 0.5 point.
With the planned estimate of about 10,000 um2 of cells after the swap (F near 13,800 adds about 1,000 um2), the
core is near 248 x 198 um.

The transpose column stacks four 46.8 um macros 2.16 um apart, so the core must stay at least 195.84 um high
(193.68 um of column and a 1.08 um row halo at each end). That holds down to a core area of 47,940 um2, or
about 9,390 um2 of cells after the swap. The outline is frozen at a 205.74 um core height, above that.

Measured figures, from the first synthesis and placement at N = 32 (runs/runs.rst):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Measured
   * - subfield multipliers N
     - 64
     - 32
   * - synthesized cells
     - 61,600
     - 71,967
   * - placed cells (repair buffers in, taps aside)
     - 61,600
     - 92,660
   * - flops swapped (F)
     - 13,800
     - 15,161
   * - synthesized cell area (um2)
     - 9,000
     - 11,097
   * - core outline (um)
     - 248 x 198
     - 257.364 x 205.740
   * - die outline (um)
     -
     - 262.764 x 210.060 (55,196 um2)

Every N gives far more than 50,000 cells (71,967 at 32, 77,339 at 64, 89,344 at 128), so N = 32 is the
nearest and the planned size is corrected to the measured count. About 14,700 of the cells are inverters, most
of them behind QN-only flops. In practice the flow takes the whole row and site counts nearest 56% and sets the
die margins (2.70 um in x, 2.16 um in y) so that the die is also 1.25:1.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6e3b9b2, with N = 32, 71,967 synthesized cells and the outline above (die
262.764 x 210.060 um, 55,196 um2). A later RTL change needs a reason from a report, a review or a failing test.

Macro placement
~~~~~~~~~~~~~~~

The data flow runs west to east, so the macros stand in columns that face the logic they serve. Each macro has
its signal pins on one long edge on M4 (the west edge in R0), and orientations are R0 and MY only. A column
whose pins must face east is placed MY.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Band, west to east
     - Width (um)
     - Orientation
     - Contents
   * - ingress
     - 12.96
     -
     - column ingress registers in a 10.8 um strip at the west pins
   * - transpose column
     - 33.25
     - MY
     - four fakeram7_64x256 stacked 2.16 um apart, pins facing east
   * - packer channel
     - 34.56
     -
     - transpose read registers, corner-turn register, packer control
   * - data, outer column
     - 16.72
     - MY
     - banks 0 and 1, pins facing east into the data channel
   * - data channel
     - 8.64
     -
     - request and read registers of banks 0 and 1
   * - data, inner column
     - 16.72
     - MY
     - banks 2 and 3, pins facing east into the array band
   * - array band
     - 70.83
     -
     - subfield array, sumcheck engine, weight expander, the inner columns' registers
   * - weight, inner column
     - 16.72
     - R0
     - banks 0 and 1, pins facing west into the array band
   * - weight channel
     - 10.80
     -
     - request and read registers of banks 2 and 3
   * - weight, outer column
     - 16.72
     - R0
     - banks 2 and 3, pins facing west into the weight channel
   * - east
     - 19.44
     -
     - challenge and result port registers in a 10.8 um strip at the east pins

Each store column stacks two macros with a 23.76 um gap between them, centred on the core height.

The array, the sumcheck engine and the weight expander each read both stores, and together they hold two
thirds of the standard-cell area. They therefore share the band between the store pairs, and each store pair
turns its inner column's pins into that band. The outer columns' pins face the channel behind the inner
column, so every read bus crosses at most one macro (on M6), and half of the banks cross none. The east
edge keeps only the port registers. The challenge and result buses cross the weight pair to them.

- Array band. Every cell that lands in the band counts: the three units, the inner columns' request and read
  registers and their share of the repair buffers. The placed layout holds 8,100 um2 of cells there (the
  array, sumcheck engine and expander alone take about 8,250 um2 of which some spills into the channels). At
  the global placement density of 0.62 over the 205.74 um core height that needs 63.5 um, and the two inner
  columns' pin keep-outs add 2 x 2.32 um, so the band must be at least 68.1 um (array_band_min in the flow's
  settings, with 1 um to spare). The band takes what the other widths leave, 70.98 um between the columns,
  and its placed density is 0.555. The floorplan check fails above 0.62. The weight byte broadcast and the
  packed row (256 nets) run the band's height on the vertical layers, which offer about 3,400 tracks across
  it (M3, M5 and M7 after the routing cuts), so they take under a tenth.
- Packer channel. The packer takes 2,050 um2, or 16.1 um at 0.62, and the transpose pin keep-out 8.15 um. The
  transposes share one write bus of 256 nets that runs the column's height along the pin edge, and each read
  half sends 512 bits to the corner turn, so the vertical layers there are the busiest of the die. At 25.92
  and 30.24 um they ran over 90% at global route (runs/a0_closure.rst), and the channel was widened to 34.56 um.
- Store gaps. Nets that cross a store pair below M5 pass only through the gap between its stacked macros.
  The gap's density is capped at 10% during global placement, and the cap reaches 6.48 um past the columns,
  where the nets crowd into the gap. After the routing cuts, a 23.76 um gap gives about 830 tracks on M2 and
  M4, and M6 over the two columns about 1,880 (2,625 less the cut and the straps at 21.6 um), against about
  920 nets that cross the weight pair (the outer column's request and read nets and the east ports).
- Transpose slits. The 2.16 um slits between stacked transposes are closed below M5 (with 0.288 um kept to the
  macros' pins), because they cannot carry the ingress bus and nets routed through them crowded the packer
  channel at their ends.
- Data and weight channels (8.64 and 10.80 um) hold the outer banks' request and read registers (about 300 um2
  a pair at 0.62, 2.4 um) beside a 2.32 um pin keep-out, and leave room for B0's hold buffers.
- Ingress and east bands hold their 10.8 um port-register strips. The east band is 8.64 um wider than its
  strip, since at 12.96 um the nets into the strip overflowed global routing at its edge.
- The pin edge of every macro keeps global placement out of a strip that holds each output's read register and
  five hold buffers an input at half density (8.15 um for a transpose, 2.32 um for a store), so that later
  repair and the ECO find room beside the pins. The other edges keep 1.08 um.
- Macros block M1 to M4, and signals cross them on M5 to M7. M6 is the only horizontal layer over a column.

The floorplan check holds the placed design to this order and orientation, and holds the median of the
packer's registers west of the data columns and of the array's, sumcheck engine's and expander's registers
inside the array band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 56 18

   * - Edge
     - Layers
     - Ports
     - Pins
   * - west
     - M4, M6
     - col_valid, col_last, col_data[255:0], col_ready
     - 259
   * - east
     - M4, M6
     - chal_valid, chal_data[127:0], chal_ready, res_ready, res_valid, res_last, res_data[255:0], ordered by
       the placed logic (in A0 of release 1.4 the challenge pins from 115.7 to 149.2 um, the result pins on
       either side, 19 of them to the north)
     - 389
   * - north
     - M5, M7
     - clk near the middle, reg_clk, rst_core_n, rst_reg_n, reg_* (73), scan_en, scan_in[7:0],
       scan_out[7:0]
     - 94
   * - south
     -
     - none
     - 0

Pins of one layer stand at least 0.5 um apart, and the pins of an edge's two layers share places, so that
each bus spreads along its edge. In A0 of release 1.4 the east edge's 389 pins take 101 um (53.2 to 154.1 um) of
the 210 um edge, the west edge's 259 pins 127 um (68.5 to 195.0 um). That is far above the M4 and M6 track pitch.
The pin placer sets the positions from the placed netlist, so a new netlist moves them, and the chip takes them
from each release's LEF.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry only the supply mesh. The block is fed from the chip's bumps over it,
16 um pads on a 50 um grid for each rail, with VDD and VSS offset by half a pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Layer
     - Direction
     - Use
     - Starting pitch
   * - M1, M2
     - along rows
     - cell rails
     - 0.54 um
   * - M5
     - vertical
     - straps over the core, and across each macro on its M4 supply pins
     - 2.7 um
   * - M6
     - horizontal
     - straps over the core, and over the macros only what joins their M5 straps to M7
     - 5.4 um, 21.6 um over the macros
   * - M7
     - vertical
     - straps that join M6 to M8 (M6 and M8 are both horizontal and would meet only by chance)
     - 10.8 um
   * - M8
     - horizontal
     - mesh
     - 25 um, VDD and VSS alternating
   * - M9
     - vertical
     - mesh, one strap under each column of pads
     - 25 um, VDD and VSS alternating

- Each pad is given to sign-off as four points 4 um apart along the M9 strap under it (power.sources), because a
  single point per pad overstates the drop.
- Static IR drop must stay within 3% per rail at the workload's power. The block is flat and is fed directly by
  the bumps, and the whole 3% is its own from the bump to the cell rail.
- With each SRAM at 6 mW the macros draw 72 mW, and the logic adds about 30 mW. That is about 1.9 W/mm2 over the
  core, but a store macro draws 4.3 W/mm2 over its own footprint, so the macro grid joins every macro supply
  pin with M5 straps at 2.7 um. These are estimates.
- M6 is the only horizontal signal layer over a macro column, so the macro grid keeps on M6 only what joins
  its M5 straps to M7 (one strap pair every 21.6 um). The sign-off IR check on the workload judges the grid.
- An early static analysis with the SRAM currents runs before the floorplan is frozen and sets the final pitches.

Timing budgets
--------------

Port budgets count from the mean clock arrival. Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry 5 fF.
Minimum input and output delays are 0. The time left inside the block is the period less the external delay and
the 30 ps setup uncertainty. It covers the wire, buffers, the register's setup and its clock offset from the mean.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left, inputs
     - Left, outputs
   * - col_*
     - clk
     - 550 ps
     - 550 ps
     - 420 ps
     - 420 ps
   * - chal_*, res_*
     - clk
     - 400 ps
     - 450 ps
     - 570 ps
     - 520 ps
   * - reg_*
     - reg_clk
     - 1.6 ns
     - 1.6 ns
     - 2.37 ns
     - 2.37 ns
   * - all ports in shift
     - 10 ns
     - 1.6 ns
     - 1.6 ns
     - 8.37 ns
     - 8.37 ns

All ports are registered at the boundary, and a skid buffer makes each ready a flop. A column input reaches its
register with about 290 ps of slack at SS by our estimate, which leaves room for the skew at the port
registers.

- Uncertainty is 30 ps for setup and 5 ps for hold (10 ps in B0) on all clocks.
- Derates are 5% OCV on cells and nets and 10% on the typical-only memories.
- Data slew is at most 150 ps (110 ps in B0). Clock paths are held to 100 ps in the SDC and built to 60 ps at
  the typical corner.
- The reset pins are asynchronous, and their paths into the first synchronizer stage are cut by an exception
  because the three stages resolve a late edge.
- scan_in reaches only SI pins that scan_en deselects in func. Its func-mode timing is cut by an exception that
  gives this reason, and a testbench check shows that scan_in changes nothing in func.
- Planned register stages are a register after each memory read and after each bank mux, a distribution
  register at each array multiplier, a register after each batching XOR tree, and 3 stages in each GF(2^128)
  multiplier.

Vt and hold buffers
-------------------

- RVT and LVT are the default. SLVT is at most 28% of the cells.
- Hold buffers stay under 8% of the standard-cell area in A0 and after the B0 ECO.

Scan
----

- We use 8 chains. Chains 0 to 6 hold the clk flops and chain 7 the reg_clk flops. The clk chains differ in
  length by at most one flop.
- Flops are swapped to scan flops after the floorplan and stitched by location after global placement.
- scan_out is ANDed with scan_en and is 0 in func. No chain ends on a synchronizer's first stage.
- The shift is tested by a simulation through all chains at 100 MHz on both clock pins.

B0 ECO
------

B0 is a second configuration on the routed A0 database with the same limits and a frozen table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - data slew
     - 150 ps
     - 110 ps
   * - setup at SS
     - clean
     - clean
   * - frozen
     -
     - clock tree, macros, pins, outline
   * - allowed changes
     -
     - resize or add cells, at most 3% of standard cells moved
   * - hold buffers, SLVT share
     - 8% of area, 28% of cells
     - 8% of area, 28% of cells

The RTL and scripts of A0 stay as they are, so that make can rebuild the A0 database. The ECO is a script on
a copy of that database (eco/b0.tcl), in rounds: transition repair to 110 ps and hold repair at 10 ps in both
modes at SS and FF with setup kept at SS, new cells legalized with every other cell locked, the touched nets
rerouted, then fill and GDS. B0's own constraints (constraints/b0/) differ from A0's in the two figures above
only. The room kept beside the macro pin edges and in the channels is where the B0 hold buffers go. No RTL or
test change is needed for B0.

1.2 GHz speed grade
-------------------

The speed grade is the block for a 9.6 Gb/s pseudo-channel, which delivers 256 bits every 833 ps. It drops into
the place of the 1.0 GHz part: the same outline (262.764 x 210.060 um), macros, pins and edges, the same port
budgets in ns and the same bounds in cycles. It is signed off at the chip's current rules, which are B0's. Its
configuration is rsu_1200.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz (A0)
     - 1.2 GHz grade
   * - clk period
     - 1,000 ps
     - 833 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - data slew
     - 150 ps
     - 110 ps
   * - crossing and reset bounds (set_max_delay)
     - 1,000 ps
     - 833 ps
   * - each SRAM for the IR check
     - 6 mW
     - 7.2 mW
   * - register port, scan shift
     - 250 MHz, 100 MHz
     - 250 MHz, 100 MHz
   * - RTL, N, pipeline, cycle counts
     - as above
     - the same
   * - synthesis effort
     - default
     - high

Pipeline
~~~~~~~~

We synthesized and placed the release RTL under the grade's constraints and read the worst endpoints of every
unit before changing anything. At the default effort the placed design missed by 75 ps (9% of the period), on
two single endpoints of the GF(2^128) multipliers' middle stage, whose next endpoints met with 16 ps
(sumcheck) and missed by 2 ps (expander). At high effort it missed by 43 ps (5.1%), and the release layout
(A0's pins, the grade's placement settings) by 26 ps (3.2%). After the tree and the repair on routes every
unit met 833 ps with the release pipeline. No register stage was therefore added. The
grade's latencies in cycles are A0's, so the round overhead stays at 9 cycles (limit 14) and the chunk at
22,741 cycles, 6,357 beyond the two array passes (limit 8,192). A chunk then takes 18.9 us in place of 22.7 us.
The run record of the grade lists the paths and what limits each.

The grade's tightest paths are the column inputs, where the 550 ps budget outside the block leaves 253 ps at
833 ps for the wire, the port buffer and the skid register's setup, and the array's batching XOR trees.

Timing budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left, inputs
     - Left, outputs
   * - col_*
     - clk
     - 550 ps
     - 550 ps
     - 253 ps
     - 253 ps
   * - chal_*, res_*
     - clk
     - 400 ps
     - 450 ps
     - 403 ps
     - 353 ps
   * - reg_*
     - reg_clk
     - 1.6 ns
     - 1.6 ns
     - 2.37 ns
     - 2.37 ns

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade reuses A0's floorplan, grid and scripts. Its settings (flow/rsu_1200) change only what its reports
called for:

- The core is A0's 762 rows of 4,766 sites and is not sized from the netlist, so the starting utilization
  follows from the grade's netlist.
- Every signal pin is A0's, copied with its layer and shape from A0's layout, so that the grade drops into
  A0's place. A project check compares the two abstracts pin by pin.
- Hold is repaired to 2 ps past the 10 ps uncertainty, and ends that meet that margin get no padding. The
  kit's hold delay cells, which the platform bars for pin access, are opened to hold repair alone.
- Each port's buffer is held through the repair on routes, which once took one out.
- Global placement keeps the channel between the two weight columns at 30% density, and the global router cuts
  M2 and M3 by 0.40 and 0.30 in place of 0.45 and 0.35. Both cleared the overflow at the inner weight column's
  pin edge and in the band beside it.
- Detailed routing starts only at zero global-route overflow, in A0 as in the grade.
- A last stage on the routed database gives one buffer, where its setup slack allows, to each end whose hold
  slack on the routed wires is under 10 ps on a path launched inside the block or under 3 ps on a path from
  an input port, and routes the touched nets again. The 10 ps leave about 7 ps in sign-off, room for timing
  of the whole chip with the block's netlist and parasitics; a port path's hold is its minimum input delay,
  and a buffer there would spend the column inputs' setup.

Compact derivative
------------------

The compact derivative is the 1.0 GHz block in a smaller outline for the sixteen instances of the accelerator,
whose die cost the outline sets. It keeps A0's RTL, netlist, clocks, port budgets and pin edges, and is signed
off at the chip's current rules, B0's. Its configuration is rsu_compact. From release 1.3 its base layers carry
spare cells, so that later fixes can be made in metal alone (metal stepping, below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A0
     - Compact derivative
   * - die
     - 262.764 x 210.060 um (55,196 um2)
     - 249.156 x 199.260 um (49,647 um2, 89.9%)
   * - core
     - 257.364 x 205.740 um
     - 243.756 x 194.940 um (722 rows of 4,514 sites)
   * - starting utilization
     - 56.02%
     - 62.42%
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - data slew
     - 150 ps
     - 110 ps
   * - netlist, clocks, port budgets, pin edges
     - as above
     - A0's

Outline
~~~~~~~

The die is at most 90% of A0's at 1.25:1, which gives at most 249.19 x 199.35 um. With A0's margins (2.70 um in
x and 2.16 um in y) the core takes whole rows and sites below that, 722 rows and 4,514 sites. Utilization is
measured as in A0, just after the scan swap: (12,202 + 17,460) / 47,518 um2 = 62.42%.

The transpose column stacks four 46.8 um macros 0.72 um apart (189.36 um), centred, since with A0's 2.16 um
slits (193.68 um) it would fit only flush with the core's ends. 46.8 + 0.72 um is a whole number of 2.16 um
steps, so every macro keeps its pins on the M4 tracks. Each macro's 1.08 um row halo still leaves no row in a
slit, and the slits stay closed below M5. The store columns (2 x 84 + 23.76 = 191.76 um) fit as in A0.

Macro placement
~~~~~~~~~~~~~~~

A0's columns and channels take 186.5 um of the core's width and leave a 57.2 um band, where the band's
8,000 um2 of cells need 66 um at 0.62. The derivative therefore turns the data pair back to back and narrows
the port bands. West to east:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Band, west to east
     - Width (um)
     - A0 (um)
     - Contents and derivation
   * - ingress
     - 8.64
     - 12.96
     - column ingress registers in a 6.48 um strip, 335 um2 at 0.20, and the transposes' 1.08 um halo
   * - transpose column
     - 33.25
     - 33.25
     - MY, pins facing east
   * - packer channel
     - 36.72
     - 34.56
     - the packer, the data banks' request registers and most of their read registers (2,860 um2 at 0.40),
       the transposes' 8.15 um and the outer data column's 2.32 um pin keep-outs; set by the vertical layers
       along the transposes' pin edge
   * - data, outer column
     - 16.72
     - 16.72
     - banks 0 and 1, R0, pins facing west into the packer channel
   * - gap
     - 2.16
     - 8.64
     - two back halos, no row
   * - data, inner column
     - 16.72
     - 16.72
     - banks 2 and 3, MY, pins facing east into the band
   * - array band
     - 69.11
     - 70.98
     - 7,970 um2 of cells at 0.59 at placement, minimum 66.4 um (8,030 um2 at 0.62)
   * - weight, inner column
     - 16.72
     - 16.72
     - banks 0 and 1, R0, pins facing west into the band
   * - weight channel
     - 7.56
     - 10.80
     - the weight banks' request registers (520 um2 at 0.35), the outer column's 2.32 um keep-out and the
       inner column's 1.08 um halo
   * - weight, outer column
     - 16.72
     - 16.72
     - banks 2 and 3, R0, pins facing west into the weight channel
   * - east
     - 19.44
     - 19.44
     - challenge and result registers in a 6.48 um strip, and the room that the nets into the strip need

With the data pair back to back, the outer data banks' read buses cross both data columns on M6 to the band,
as the inner banks' write buses already did in A0, and the packer reaches the outer banks without crossing a
column. By A0's rule (the band's cells at the placement density plus the two inner columns' pin keep-outs) the
band would need 73.3 um at 0.60, so it is 4 um short. The placer takes what does not fit into the packer
channel, where it puts the request registers of all four data banks, most of their read registers, the
array's row register and the sumcheck engine's pair registers, so the inner banks' reads cross the data pair
twice. Global routing closes with that, and setup holds (runs/compact.rst). The floorplan check holds the
band's measured density at placement to 0.60. The weight pair stays as in A0. Back to back, its outer banks' buses and the 389 east nets crossed both
weight columns on M6, and global routing overflowed there (runs/compact.rst). The east band keeps A0's width,
because at 17.28 and 16.2 um the nets into its strip overflowed, as they did in A0 at 12.96 um.

Every width comes from a candidate judged at placement and global route, and runs/compact.rst gives the
figures of each. The floorplan check holds the derivative to this order and orientation and to its
utilization, and checks that every transpose slit is closed below M5 over its whole height.

Pins
~~~~

The pins are A0's on the same edges, in the same order on each layer and on the same layers. Each pin's centre
moves to the same fraction of its edge in the smaller die, on the nearest track of its layer, so pins of one
layer stand about 0.47 um apart. In release 1.4 the east edge's 389 pins take 50.4 to 146.1 um of the 199.26 um
edge and the west edge's 259 pins 65.0 to 185.0 um, so the edges keep room beyond A0's spread. The chip team takes the
positions from the derivative's LEF, and a project check holds its pins to A0's edges, layers and order.

Power grid
~~~~~~~~~~

The grid keeps A0's layers, widths and pitches. The bumps keep their 50 um grid from 12.5 um, which gives the
smaller die 20 pads of each rail, as in A0, each given to sign-off as twelve feed points on three M9 straps.
The SRAMs draw 72 mW on 10% less area, so the IR check at the workload's power judges the grid.

Layout
~~~~~~

- Timing-driven global placement keeps none of its own buffers. In A0 it left 18,202 inverter and buffer
  pairs (1,159 um2) that the later repairs did not need (runs/compact.rst, cell account).
- Global placement aims at a density of 0.60 (A0: 0.62), which spreads the band, whose vertical layers
  overflowed at 0.62. The router keeps one more M3 track in twenty than the grade (cut 0.25).
- The late stages (hold in shift mode, the mend on routes) read the derivative's own mode files.
- Hold is repaired as in the grade: to 2 ps past the 10 ps uncertainty, with no padding of ends that meet it.
- The mend on the routed database then runs in two rounds. Each round reads hold on the routed wires in both
  modes at both corners, and gives one BUFx2 to every end under 12 ps on a path launched inside the block or
  under 3 ps on a path from an input port, where the end has at least 50 ps of setup at SS. Only the new cells
  are placed, and only the nets that reach them are routed again. The second round reads the first round's
  routes, because one cell can leave an end short of the margin. In release 1.3 one round at 10 ps, and then
  one at 12 ps, left an SRAM data pin at 6.98 ps in sign-off, under the stepping's 7 ps. The second round gave
  it a second cell (compact derivative run record, release 1.3).
- Every stage runs on 4 threads.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a fix found after they are committed can be made in the metal
layers alone. We plan them from the data flow and not as a share of the cells. A fix lands where the logic that
it mends stands, so every unit gets clusters over its own cells, and every port strip gets one at its pins,
where fixes of the port protocols land. Each cluster holds the gates of about two typical fixes of its place.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - Cluster
     - Point
     - Mix
     - Place in the base (um)
   * - ingress
     - middle of the col_data pins, 4.32 um inside the west core edge
     - control
     - 5.94, 116.51
   * - challenge
     - middle of the chal_data pins, 4.32 um inside the east core edge
     - control
     - 232.42, 125.68
   * - result
     - middle of the res_data pins, 4.32 um inside the east core edge
     - control
     - 232.42, 89.10
   * - register
     - middle of the reg_wdata pins, 4.32 um inside the north core edge
     - register
     - 4.28, 192.78
   * - packer_south, packer_north
     - the column packer's cells, median in x, lower and upper quartile in y
     - control
     - 51.70, 52.65 and 51.70, 133.08
   * - sequencer
     - the sequencer's cells, median in x and y
     - control
     - 54.16, 179.66
   * - data_store
     - the data store's cells, median in x and y
     - datapath
     - 83.56, 98.77
   * - array_south, array_north
     - the subfield array's cells, median in x, lower and upper quartile in y
     - datapath
     - 135.62, 76.34 and 148.59, 132.14
   * - weight_store
     - the weight store's cells, median in x and y
     - datapath
     - 190.85, 95.74
   * - expander
     - the weight expander's cells, median in x and y
     - datapath
     - 176.78, 147.13
   * - sumcheck_south, sumcheck_north
     - the sumcheck engine's cells, median in x, lower and upper quartile in y
     - datapath
     - 162.23, 30.45 and 166.55, 88.66

The column packer, the subfield array and the sumcheck engine get two clusters each. From its point each
cluster moves to the emptiest 4.32 um bin within 8.64 um that holds no macro or halo, so that legalization
pushes no logic aside and no crowded channel fills further. The last column gives where each cluster stands in
the base layers' layout.

.. list-table::
   :header-rows: 1
   :widths: 14 66 8 12

   * - Mix
     - Cells
     - Count
     - Area (um2)
   * - control
     - INVx1 x2, BUFx2, NAND2x1 x2, NOR2x1 x2, AND2x2, OR2x2, AOI21x1, OAI21x1, AO21x1, AO22x1, XOR2x1,
       XNOR2x1, SDFHx1 on clk
     - 16
     - 1.85
   * - register
     - as control, with the SDFHx1 on reg_clk
     - 16
     - 1.85
   * - datapath
     - INVx1 x2, NAND2x1, NOR2x1, AND2x2, AO22x1, XOR2x1 x2, XNOR2x1 x2, SDFHx1 on clk
     - 11
     - 1.55

The mix follows the fixes that we expect at each place. A fix at a port or in control logic is a condition of a
few gates and perhaps a flop. A fix in a datapath is a bit fix in an XOR tree or a changed mux select, which
needs XOR, XNOR and AO22 gates (an AO22 with an inverter is a 2:1 mux). The fixes of release 1.3 are the worked
case. E1's fix takes an inverter, an AO22 and a buffer from the register port's cluster, beside the ingress skid
registers, a buffer from the ingress cluster for skid_data[256]'s wire, and two NOR2s and an XOR2 from the
sequencer's cluster, beside the port count, and moves one pin of a base gate. The revision change takes one AO21
and the tie of the sequencer's cluster (metal stepping, below). The register port's and the sequencer's clusters
keep 13 and 12 of their 16 spares free, the ingress cluster 15. Every spare is RVT at x1 or x2, because the
flow's dont-use list bars the xp sizes.

In all, 14 clusters hold 189 spare cells (23.8 um2), 112 in the control and register clusters and 77 in the
datapath clusters, with one tie cell a cluster, 203 instances. 14 of the spares are flops, 13 on clk and one on
reg_clk.

- One TIELOx1 in each cluster drives the net spare_<cluster>_low, which ties every input of the cluster's gates.
  Every gate output stays open.
- The spares are created on the global placement, ahead of scan stitching, and legalized with the rest. They do
  not count in the starting utilization, which is measured at the floorplan stage.
- Gates, tie cells and tie nets are dont_touch, so no repair sizes, buffers or removes them.
- Spare flops are left free of dont_touch, because a dont_touch flop stops the tree builder. Each has its CLK on
  the net of its clock port, so the tree builder takes it as a sink of that clock, SE on scan_en, D on the tie
  net and QN on a net of its own. A stepping that uses a spare flop keeps the tree, and the flop stays the sink
  it already is.
- Scan stitching puts each spare flop on a chain of its own clock by location. The clk chains are now 2,150
  flops long (chains 0 to 5) and 2,151 (chain 6), and the reg_clk chain 124, where release 1.2's layout had
  2,148 or 2,149 and 123.

Our own spare check holds every layout to its plan after the tree, the repairs and the fill: each cluster's
cells and its one tie cell stand in the final DEF,
every gate input is on the tie net with its output open, every spare flop is on a chain and on a net of the
clock tree, and no more spares carry logic than the configuration allows (none in the base, eight in the
stepping). In release 1.3 it found all 203 instances in place in the base's final layout with none in use, and
seven in use in the stepping's.

The band had little room for spares (RSU design review, M4). It is placed at 0.60, and release 1.2's layout
measured 0.595 (8,037 um2 of cells) against the floorplan check's bar of 0.60. Five datapath clusters stand in the
band (array, sumcheck and expander). With them the placed band measures 0.596 (8,046 um2), so the spares take
about 9 um2 of it and fit without sizing up the weak flops behind the slew and load buffers. That sizing was
therefore not tried.

Any change to the placement moves the slew and load repair. With the spares in, the repaired global route of
both placements that we tried ended with 4 tracks over (runs/compact.rst, release 1.3). The edges hold repair
buffer chains at the transposes' pin edge, which carry the write data from the ingress strip to the transposes'
wd_in pins, and in the weight store's gap, which carries nets from the band to the east. Release 1.2's layout
was at capacity in both places. More router capacity and routability-driven placement did not clear them, and
the detailed router cleared all four with no violation. The derivative may therefore start detailed routing
with a few edges over, and the flow enforces the bounds:

- Global routing stops the flow when the repaired route's total overflow exceeds 8 tracks, or when any edge is
  more than one track over on its layer.
- A layout that may start with overflow must end detailed routing with no violation in the router's report, or
  the flow stops.

This departs from the rule that detailed routing starts at zero overflow, which A0, B0 and the grade keep.

Metal stepping
--------------

rsu_compact_m1 is the first metal stepping of the compact derivative. It is made on the base layers' routed
database and changes wires and vias only, and it is signed off with the derivative's locked limits in both
modes, as the base is.

It carries two changes:

- E1. framing_error is set one clk cycle after a misframed beat's transfer at the column port, whether or not
  the beat then waits in the ingress buffer. The packer compares the arrived beat's col_last with the port's own
  count, port_accept_seen & (arrived col_last != (port_count == 511)), where the arrived beat is the skid
  register's entry when that is valid and the output register's otherwise. The write-side comparison is gone.
- E2. The ID register reads revision 0x02 (0x52530220 at N = 32).

Everything else at the ports and registers is the base's, cycle for cycle.

The frozen RTL, testbench and scripts stay as they are, so that make still rebuilds A0, B0, the grade and the
base byte for byte. The stepping's changes are two patches that make applies to copies of rtl/ and tb/. The RTL
patch sets the package's revision, gives the skid buffer an output for the entry taken in the previous cycle
(the challenge and result ports leave it open), and moves the column packer's framing check to the port. The
bench patch changes the ID that the testbench expects. The stepping's design file lists the copies, and its
reference netlist is the copies synthesized under A0's constraints, since the stepping changes no constraint.
Sign-off proves the stepping's final netlist equal to that reference and runs its RTL and bench checks on the
copies.

The ECO has three stages on the base's routed database:

- A connection stage takes each spare that it needs from a named cluster, a cell of the named type whose inputs
  are all on the cluster's tie net and whose output is open, and names every pin that it moves. It records each
  net that gains or loses a pin and removes that net's wires.
- The changed nets are routed with every other wire held. In the routing session every other net is a special
  net with its shapes as special wires, which the routers take as fixed, and antennas are cured with metal
  alone. The changed nets' new wiring is then spliced into the connection stage's DEF, which is otherwise
  copied line by line. The spliced DEF passes a fresh rule and open check of the whole design as regular nets,
  and a held-wire check against the connection stage's DEF and against the base: no cell added, removed, resized
  or moved, the same pins and die, and every net not listed wired exactly as before. The routed DEF is written
  only when all of these pass.
- A final stage reads the spliced DEF back into a database for the GDS, the netlist and the views, which are
  timed against the base's constraint files.

Every flop has only QN, so the spares work on inverted levels. Each gate is taken from the cluster beside its
inputs. In the base of release 1.4 the skid registers of the column ingress (skid_valid at (6.16, 189.54) um,
out_data[256] at (5.94, 192.78)) stand at the north end of the west strip, beside the register port's cluster at
(4.28, 184.14), and skid_data[256] at (7.40, 121.23), beside the ingress cluster at (5.94, 124.24). The port count
logic (the port tag gate at (52.87, 195.21), port_accept_seen at (50.44, 195.48)) and framing_error's gate at
(60.97, 192.24) stand beside the sequencer's cluster at (64.44, 183.23), and so do the revision's gate at (72.36,
194.40) and the reg_rdata[9] flop at (73.17, 193.32). The connection stage finds the three base gates as the
drivers of the port tag's, framing_error's and reg_rdata[8]'s D pins. Two long wires are driven by spare BUFx2
cells: skid_data[256]'s QN up the strip to the register port's cluster, from the spare buffer nearest to that
flop, and the arrived col_last from the north-west corner to the sequencer's cluster. The port count reaches
the sequencer's cluster on two lightly loaded nets, the OR3 that is low when port_accept_seen is high and
port_count[7:0] = 255, and port_count[8]'s D; the inverter of port_count[8], with six loads of its own, does not
keep that 24 um wire within the 110 ps slew limit at SS (store release run record, stepping). The connections,
with the names of the base of release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 18 18

   * - Fix
     - Cell
     - Function
     - Inputs
     - Output net
   * - E1
     - spare_register_0, INVx1
     - skid_valid, from its flop's QN
     - A skid_valid QN (_015109_)
     - eco_skid_valid
   * - E1
     - spare_ingress_2, BUFx2
     - drives skid_data[256]'s QN from the middle of the west strip to the register port's cluster
     - A skid_data[256] QN (_011366_)
     - eco_skid_last_n
   * - E1
     - spare_register_12, AO22x1
     - inverted col_last of the arrived beat: the skid entry's bit 256 when the skid is valid, else the output
       register's
     - A1 eco_skid_valid, A2 eco_skid_last_n, B1 _015109_, B2 out_data[256] QN (_010853_)
     - eco_arrived_last_n_local
   * - E1
     - spare_register_2, BUFx2
     - drives the inverted col_last from the north-west corner to the sequencer's cluster
     - A eco_arrived_last_n_local
     - eco_arrived_last_n
   * - E1
     - spare_sequencer_5, NOR2x1
     - port_accept_seen and port_count = 511, as the NOR of the OR3 that is low when port_accept_seen is high and
       port_count[7:0] = 255 (_094921_, ahead of the inverter into the port tag gate's A2) and port_count[8]'s
       next state at its flop's D, which is then the inverse of port_count[8]. In reset that next state is 0;
       the error gate's B1, low in reset, blocks the set.
     - A _035880_, B port_count[8] D (_064719_)
     - eco_port_at_last
   * - E1
     - spare_sequencer_13, XOR2x1
     - 1 where col_last agrees with the port count
     - A eco_port_at_last, B eco_arrived_last_n
     - eco_last_agrees
   * - E1
     - spare_sequencer_6, NOR2x1
     - port_misframed: a beat was accepted and its col_last disagrees
     - A port_accept_seen QN (_015119_), B eco_last_agrees
     - eco_port_misframed
   * - E1
     - _130572_, AO32 of framing_error's next state
     - pin B2 moves from the write-side set (_062341_) to the port check. The AO33 _119746_ that formed the
       write-side set is left driving a net with no load.
     - B2 eco_port_misframed
     - as before
   * - E2
     - _123719_, AO332 of read-data bit 8
     - pin A2 moves from address = ID (_055986_) to the sequencer cluster's tie net, so bit 8 loses the ID term
     - A2 spare_sequencer_low
     - as before
   * - E2
     - spare_sequencer_11, AO21x1
     - bit 9's next value gains respond and address = ID
     - A1 respond (_055070_), A2 _055986_, B the old next value (_066440_)
     - eco_rdata9_next
   * - E2
     - u_reg_port.reg_rdata[9], its flop
     - D moves from _066440_ to the new next value
     - D eco_rdata9_next
     - as before

The stepping uses eight spares, one in the ingress cluster, three in the register port's and four in the
sequencer's, and moves two pins of base gates and the bit-9 flop's D. 21 nets change: 8 new ones, and 13 that gain
or lose pins, among them the three tie nets and _062341_, which keeps only its driver. 181 spares, all 14 flops
among them, stay free for later steppings.

A first assignment took the five E1 gates from the ingress cluster at (5.94, 116.51) um, the middle of the column
data pins, 70 to 80 um south of both ends of the fix. Its long nets left 47 pins over the 110 ps slew limit at
SS, so it was replaced by the assignment above (metal stepping run record, failed runs). This shows a weakness of
the base's spare plan. The ingress port cluster stands at the middle of the 256 data pins, while the ingress
control registers, which a protocol fix needs, stand at the north end of the strip. A later base should place
each port cluster at its port's control registers. The base of release 1.3 is not changed for it.

What stays frozen is what sign-off's frozen check holds to the base's final DEF with base_layers: every cell,
fill included, with its master and place, the pins and their order along each edge, the outline, the clock tree
and the ports. The scan chains and their order are therefore the base's.

Hold room must survive the metal change, because a stepping can add no cell to mend it (RSU design review, M3).
The base keeps a reserve at ends launched inside the block as sign-off measures it, and the stepping reroutes only
its changed nets. Both must keep, in both modes at FF, on sign-off's database and parasitics:

- at least 7 ps of hold slack at every end launched inside the block, since timing of the whole chip with the
  block's netlist and parasitics reads hold 4 to 6 ps worse on this kit (the sign-off command's notes on closing,
  asap7 at 20,000 cells and more)
- at least 3 ps at every end launched at an input port, whose hold is the minimum input delay that the chip's
  timing of the sender replaces

Our own hold-reserve check runs in the own checks of the base and of the stepping and fails below either bar.
Both passed in release 1.3 (make compact-checks and make step-checks on their sign-off databases). The base
keeps 9.54 ps inside the block and 6.83 ps (func) and 4.41 ps (shift) at ports, and the stepping 9.54 ps, 6.86 ps
and 4.45 ps. The base reaches this reserve with the mend's second round (layout, above).

The stepping's wires differ from the base's on M2 to M7 and on the vias V1 to V6, so those are the masks that it
changes. M1, M8, M9, V7 and V8 are the base's, because signals are routed on M2 to M7 and M8 and M9 carry only
the supply mesh. The arrived col_last runs east on M4 in the strip between the transpose column's top edge and
the core's north edge. The column blocks M1 to M4, so where the wire turns south over the column's north-east
corner it climbs to M5 and M6, and it reaches the sequencer's cluster on M5. The router takes M7 for a few
shapes. The run record of the stepping gives the shapes by layer.
