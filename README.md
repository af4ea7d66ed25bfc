# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. It is
hardened in ASAP7 as one flat macro with ten SRAM macros, at 1.125 GHz
(releases 1.0 and 1.1) and as a speed grade at 1.25 GHz (release 1.2), and
the chip places eight copies side by side.

![routed layout](runs/r17_routed.png)

The picture is the ECO database of run r17 (`make picture`), one colour per unit: the
two remap lanes (greens) in the input zone at the west end, the eight bank
buffers in four columns with their logic in the channels, the FFT (purple)
and the separation (cyan) around the spectrum buffer, the running-sum macro
upright at the start of the accumulate zone, and the divider and the
accumulator east of it, beside the result and APB pins.

## Status

**Release 1.2, the speed grade at 1.25 GHz (level `xcc_engine_1250`),
ended `SIGNOFF PASS` in its release run (31 groups) with every own
script passing on run r22's database, and one `make signoff` of all
three levels from a fresh clone (run r24, commit 2982667) ended `SIGNOFF
PASS` at all three with every own script passing, in 207 minutes.** Run r22 (commit d4c71c2's flow, seven threads) took
revision 2 from synthesis to the ECO database at 800 ps in an empty build
folder (`runs/r22_grade_1250.rst`):

- `signoff run signoff/xcc_engine_1250.toml --record` passed 29 groups
  (`slack`, `clocks`, `frozen` against release 1.1, `equiv`, `ir`,
  `gatesim` among them) and failed `rebuilt` only, because the views were
  copied to `views/1250/` after it started. `signoff run
  signoff/xcc_engine_1250.toml --release` on the same build folder then
  ended **`SIGNOFF PASS`** (31 groups, `rebuilt`, `frozen`, `equiv` and
  `record` among them) in 36 minutes on eight cores.
- `make own-checks-1250` passed: scan shift through the eight chains,
  four-state reset on the netlist and on the revision 2 RTL, Vt mix,
  clock figures at SS and FF against the grade's 54 ps and 585 ps, router
  count, no unloaded cell, the floorplan and scan check, and six of six
  stand-alone constraint files.
- Run r24, `make signoff` in a fresh clone of 2982667 with empty build
  and home folders, ended `SIGNOFF PASS` at `xcc_engine` (28 groups),
  `xcc_engine_eco1` (29) and `xcc_engine_1250` (29) with every own script
  passing on the three databases, in 207 minutes. It rewrote
  `runs/signoff.csv` unchanged and rebuilt the views of all three levels
  byte-identical to `views/`, `views/eco1/` and `views/1250/`
  (`runs/r24_fresh_clone.rst`). The `lock` group has nothing to compare
  in a clone's folder and was not applicable there; `signoff lock` in
  the checkout gives LOCK PASS. `signoff run signoff/xcc_engine_1250.toml --release` on r24's
  build folder then ended `SIGNOFF PASS` (30 groups, `rebuilt`, `frozen`,
  `equiv` and `record` among them; `lock` not applicable in the clone)
  in 21 minutes. CI with the grade's placement
  in it passed in 20 min 14 s on 1f24de5 (Test command). `signoff/pending`
  holds the cell count row (no target) and a `tool:` row on OpenSTA's
  clock gates in mode shift.

Releases 1.0 and 1.1 are unchanged. Run r20, one `make signoff` from a
fresh clone of cdfe06b, ended `SIGNOFF PASS` at `xcc_engine` (28 groups)
and `xcc_engine_eco1` (29 groups) with every own script passing on both
databases, in 201.5 minutes (`runs/r20_fresh_clone.rst`), and
`--release` of release 1.1 on its build folder ended `SIGNOFF PASS` (31
groups).

Run r19, on the same machine with an empty build folder, had made release
1.1 in separate make calls on release 1.0 rebuilt from 0b12d14's sources,
with the same figures.

Run r18, `make signoff` from a fresh clone of 97b848e on eight threads
with empty build and home folders, had rebuilt r17's database: its ECO
log, netlist, LEF, Liberty views and scan chain order are byte-identical
to r17's, its SPEF differs only in the date line and its GDS only in the
time stamps, and its sign-off ended `SIGNOFF PASS` with the same recorded
figures.

## Release 1.2

Release 1.2 is interface revision 2 (release 1.1's function, registers and
cycle counts) with `clk` at 800 ps, for a chip that reads its modules at
2.5 Gpixel/s. It drops into the chip floorplan in place of release 1.1:
outline, pins, pin order and port names are kept (`frozen` against
release 1.1's ECO database), and only its Liberty views, constraints,
power and GDS change at the chip. It is synthesized whole from the
revision 2 RTL and implemented with release 1.0's scripts and the grade's
settings (`flow/1250/config.mk`, `constraints/1250/`), without editing any
of release 1.0's or 1.1's sources or targets. The plan and its review are
in the specification (Speed grade at 1.25 GHz) and the design review
(G-1 to G-8).

- Built from: commit d4c71c2 (`make eco-1250`, run r22). Views:
  `views/1250/`, commit d4c71c2, which pass sign-off's `rebuilt` check.
- Release 1.1 timed at 800 ps missed 1,795 endpoints, worst -87.8 ps
  (run r21, `make grade-measure`). Synthesis at 800 ps gives release 1.1's
  netlist exactly, and the tree's repair with SLVT, the global-route
  repair and the ECO closed every class without an RTL change.
- Vt mix: SLVT 1.8% and RVT 79.6% of 92,183 cells. The twiddle multiplier
  has 277 SLVT cells (4.3% of its 6,398) and the squarers none (0 of
  3,624) (`make vt-report-1250`, doc/vt_throughput.rst).

| Target | Grade's specification | Release 1.1 (r20 = r19) | Release 1.2 (r22) | Source |
|---|---|---|---|---|
| Core clock at SS, routed | 800 ps (1.1: 889 ps) | WNS +1.17 ps | WNS +4.5 ps, TNS 0 | `signoff` |
| Setup at TT and FF, shift | no miss | +135.3 / +205.4 ps, shift +276.0 ps | +97.9 / +148.7 ps, shift +198.7 ps | `signoff` |
| Hold at SS, TT, FF | no miss | +18.2 / +13.3 / +5.4 ps | +20.7 / +13.9 / +5.1 ps | `signoff` |
| Port registers (clk, SS) | within 40 ps of the mean (1.1: 44.5 ps) | 17.8 ps | 10.6 ps (pclk 23.1 ps) | `signoff` |
| Clock skew and insertion (clk flops, SS) | 54 and 585 ps (1.1: 60 and 650 ps) | 52.2 and 564.3 ps | 43.5 and 560.8 ps (FF 41.4 and 350.5 ps) | `scripts/clock_figures.tcl` |
| Clock pin slew at TT | 60 ps | 46.7 ps | 45.7 ps | `signoff` |
| Static IR drop | 3% per rail | 1.89% | 2.06% VDD, 1.75% VSS | `signoff` |
| Vt mix, routed | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, RVT 80.6% | SLVT 1.8%, RVT 79.6% | own Vt check |
| Power at TT, workload (estimate) | none | 97.46 mW, leakage 1.33 mW | 106.07 mW, leakage 1.35 mW (standard cells 50.4 uW) | `signoff`, `make vt-report-1250` |
| DRC, LVS, router count | clean, 0 | clean, 0 | clean, 0 | `signoff`, `make own-route` |
| Scan shift, reset X | pass | 8 chains of 1,352 to 1,353 | 8 chains of 1,352 to 1,353 (10,819 flops) | own netlist benches |
| Unloaded cells | none in the grade | 5 (cones and two tree buffers) | 0 of 91,331 | `make own-unloaded` |
| Frame intake, stall, readout, transform | 8,600 cycles, 0, about 1,536, one frame | 8,251, 0, 1,536, 4,596 | 8,251, 0, 1,536, 4,596 | bench `+test=workload` |
| Cells | about 50,000; 100,000 locked | 81,834 at synthesis, 88,957 placed | 81,834 at synthesis, 92,183 routed | `signoff`, `make vt-report-1250` |
| Outline, pins | release 1.1's | | kept; LEF differs only in obstructions | `signoff` `frozen`, `make check-lef` |
| Wire | no overflow, no violation | 414,822 um | 415,460 um, 0 violations | `signoff` |

The release note has a release 1.2 section, the integration notes say
what changes for the chip (Release 1.2 at 1.25 GHz), and the threshold
mix and throughput report has the grade's tables. Figures that rest on
the macros' typical-only views (timing through a macro, power, drop) are
estimates.

## Release 1.1

Release 1.1 is release 1.0 with interface revision 2: `IRQ_STATUS` bit 1
`ERROR`, set by every event that sets or sets again a sticky `STATUS` bit
and cleared by writing 1, `IRQ_ENABLE` bit 1 to enable it onto `irq`, and
`ID` 0x58434302. It was made as a functional ECO on release 1.0's ECO
database, as the statement of work asks, without editing any of release
1.0's RTL, benches, model, constraints, flow scripts or make targets. The
RTL, model and bench changes are patches in `eco/`, which make applies to a
copy under `build/eco1/src`.

- Built from: commit c2f2205 (`eco/`, `make eco1`) on r19's release 1.0
  database, and again in r20 from a fresh clone of cdfe06b (same sources)
  with the same result. Views: `views/eco1/`, commit c2f2205, which pass sign-off's
  `rebuilt` check.
- The ECO added 320 cells (302 gates of the resynthesized cones, two scan
  flops, 16 load buffers) in free sites beside `core_regs`, moved or
  removed none, swapped 16 read-mux cells from RVT to LVT, and rerouted
  477 nets with no router violation (`runs/r19_eco1.rst`). Ports, pins,
  pin order, outline and placement are kept (`frozen`).
- The new flops are scan flops on ungated `clk` leaves, in chains 1 and 2,
  which now hold 1,353 flops like chain 0 (10,819 in all).
- The hand-off constraints stand alone: `make handoff-sdc` writes the clock
  arrivals as numbers for each mode and corner, and `make
  handoff-sdc-check` matched every port slack to release 1.0's constraints
  with the sign-off helper within 0.5 ps.

![ECO routed round core_regs](runs/r19_eco1_routed.jpg)

The picture (`make picture-eco1`) is r19's routed ECO database round the
new cells, which are selected (yellow outlines): two groups in the south
bank channels either side of a bank buffer, where `core_regs` lies.

| Target | Specification | Release 1.0 (r20 = r19 = r17) | Release 1.1 (r20 = r19) | Source |
|---|---|---|---|---|
| Core clock at SS, routed | 889 ps | WNS +3.65 ps | WNS +1.17 ps, TNS 0 | `signoff` |
| Setup at TT and FF | no miss | +135.3 / +204.9 ps | +135.3 / +205.4 ps func, +276.0 ps or better shift | `signoff` |
| Hold, func and shift | no miss | +17.4 / +12.8 / +5.7 ps | +18.2 ps SS, +13.3 ps TT, +5.4 ps FF | `signoff` |
| Clock pin slew at TT | 60 ps | 46.7 ps | 46.7 ps | `signoff` |
| Clock skew and insertion (clk flops, SS) | 60 ps and 650 ps | 49.6 and 564.5 ps | 52.2 and 564.3 ps (FF 40.9 and 347.9 ps) | `scripts/clock_figures.tcl` |
| Port registers (clk, SS) | within 44.5 ps of the mean | 16.9 ps | 17.8 ps (pclk 12.2 ps) | `signoff` |
| Static IR drop | 3% per rail | 1.89% | 1.89% | `signoff` |
| Vt mix, routed | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, RVT 80.7% | SLVT 0.1%, RVT 80.6% | own Vt check |
| DRC, LVS, router count | clean, 0 | clean, 0 | clean, 0 | `signoff`, `make own-route` |
| Scan shift, reset X | pass | 8 chains of 1,352 to 1,353 | 8 chains of 1,352 to 1,353 (10,819 flops) | own netlist benches |
| Power at TT (estimate) | none | 97.45 mW | 97.46 mW | `signoff` |
| Frame intake, stall, readout, transform | 8,600 cycles, 0, about 1,536, one frame | 8,251, 0, 1,536, 4,596 | 8,251, 0, 1,536, 4,596 | bench `+test=workload` |
| Cells | about 50,000; 100,000 locked | 82,385 at synthesis, 88,637 placed | 81,834 at synthesis of the patched RTL, 88,957 placed | `signoff` |
| ECO goals | cells moved 0, cells removed 0 | | 0 and 0; 320 added, 16 resized, 477 nets rerouted | `signoff` `frozen`, goals |
| Wire | no overflow, no violation | 411,489 um | 414,822 um, 0 violations | `signoff` |

Release 1.1's sign-off figures are from the `--record` run on r19's build
folder (`runs/signoff.csv`, rows `xcc_engine_eco1`), repeated exactly by
r20's `make signoff`; release 1.0's are r17's and were repeated exactly by
r19 and r20. The release note
([doc/release_notes.rst](doc/release_notes.rst)) has a release 1.1
section, the integration notes list the register change and the new
constraints, and the interface specification and the specification are at
revision 2.

## Release 1.0

Release 1.0 is r17's ECO database, handed off through the views committed
in 9cb2822 and the documents of 31c315b. `signoff run
signoff/xcc_engine.toml --release` on r17's build folder, from a checkout
of 1a29546, ended **`SIGNOFF PASS`** (30 groups passed; frozen, antenna,
levels and faults not applicable). The sign-off figures in the table below
are from this release run's report, and the own figures from r17's
`make signoff`.

- Signed off: every target of the specification and every sign-off group,
  by r17's `SIGNOFF PASS` and the own scripts that passed with it.
- Not signed off: nothing. One row stands in `signoff/pending`, the cell
  count against the estimate of about 50,000 (82,385 at synthesis), which
  is no target; the locked ceiling of 100,000 holds.
- Estimates: every timing figure through an SRAM macro, the power and the
  static drop, because the macros have typical views only.

The release note is [doc/release_notes.rst](doc/release_notes.rst), the
integration notes [doc/integration.rst](doc/integration.rst), and the
threshold mix and throughput report
[doc/vt_throughput.rst](doc/vt_throughput.rst); all three carry r17's
figures.

Every view is rebuilt from a checkout with `make signoff` (201.5 minutes
for both levels on eight threads in run r20; see Building), which writes with `make handoff` the GDS,
LEF, the three Liberty views, netlist, SPEF, constraints and scan chain
order to `build/handoff`. `make views` then copies the LEF and Liberty
views to `views/`, where sign-off's `rebuilt` check holds them equal to
the rebuilt ones.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, routed | 889 ps | WNS +3.65 ps, TNS 0 | r17 release run, `signoff` |
| Setup at TT and FF | no miss | +135.3 / +204.9 ps func, +272.4 ps or better shift | r17 release run, `signoff` |
| Hold, func and shift | no miss at any corner | +17.4 ps SS, +12.8 ps TT, +5.7 ps FF | r17 release run, `signoff` |
| Clock pin slew | 60 ps at TT | 46.7 ps | r17 release run, `signoff` |
| Clock skew and insertion delay (clk flops, SS) | 60 ps and 650 ps | 49.6 ps and 564.5 ps (FF: 41.1 and 349.8 ps) | r17, `scripts/clock_figures.tcl` |
| Port registers (clk, SS) | within 44.5 ps of the mean | 16.9 ps (pclk 12.0 ps, limit 500 ps) | r17 release run, `signoff` |
| Static IR drop | 3% per rail | 1.89% | r17 release run, `signoff` |
| Vt mix, routed | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, RVT 80.7% | r17, own Vt check |
| Slew and capacitance | Liberty limits | none over | r17 release run, `signoff` |
| DRC, LVS | clean | clean | r17 and its release run, `signoff` |
| Router count after the ECO route | 0 | 0 | r17, `make own-route` |
| Scan shift, reset X | pass | pass, 8 chains of 1,352 to 1,353 flops | r17, own netlist benches |
| Power | (estimate) | 97.5 mW at TT | r17 release run, `signoff` |
| Frame intake (workload) | at most 8,600 cycles | 8,251 | bench `+test=workload` |
| Transform stall | 0 | 0 | bench `+test=workload` |
| Readout cycles | about 1,536 | 1,536 | bench `+test=workload` |
| Transform of one frame | before the next frame ends | 4,596 cycles | bench `+test=workload` |
| Cells | about 50,000 (estimate); 100,000 locked | 82,385 at synthesis; routed 88,637 standard cells, 76,288 without buffers and ties | r17 release run, `signoff` (`make vt-report` for 88,637) |
| Outline | four to one (3.96 to 4.04), at most 31,214 um2 | die 346.734 x 86.670 um, 4.0006, 30,051 um2 | `signoff` goals |
| Wire | no overflow, no violation | 411,489 um, 0 violations | r17 release run, `signoff` |

Sign-off also reports a `clock_skew_ns` figure of 71.6 ps, by its own
definition, which carries no bar; the specification's 60 ps is the spread
of the clk flops' arrivals that `scripts/clock_figures.tcl` measures.

Timing figures that involve the SRAM macros are estimates, because their
Liberty views are typical only. The figures name the run that made them.
Runs are listed in [runs/README.rst](runs/README.rst), and every miss stands
in `signoff/pending`.

## Known weaknesses

- Release 1.2's setup margin at SS is +4.5 ps (`core_regs` thresholds
  into the ring compare of lane 1), and the bank accumulate loop has
  +6.3 ps (forwarding register) and +9.7 ps (macro read), under the +20 ps
  that the design review (G-1) asked of the loop. The fallback there, the
  macros fed from the net of the bank's write gates, was not needed and is
  not built.
- Hold inside the block at FF is +5.1 ps on release 1.2 and +5.4 ps on
  release 1.1, measured with the block's own extraction alone. A flat
  timing run of the chip can read it a few picoseconds worse; none has
  been made (doc/integration.rst, Release 1.2 at 1.25 GHz).
- In mode shift, port checks behind a clock gate are untimed in a plain
  OpenSTA session (156 of 408 on release 1.2, 158 on release 1.1), because
  OpenSTA 3.1.0 passes no rising edge through an ICGx1 whose test enable
  is held at 1; sign-off times them. The hold checks of `scan_in` and
  `scan_out` are therefore timed by sign-off alone (`make
  shift-gate-probe`, a `tool:` row in `signoff/pending`).
- Release 1.0 and 1.1 each hold two clock tree buffers without a load,
  left by the spread-leaf step after the tree (`make own-unloaded` fails
  on both). The grade removes them before its global route
  (`flow/1250/pre_global_route.tcl`); the releases are kept as built.
- The clock leaf balance in the ECO adds one buffer ahead of 54 leaves
  by the measured arrivals of one routed database; it is a fix after the
  route, not in the tree builder, and its 50 ps window leaves 10 ps under
  the target.
- The router runs wires in the long edges' 0.54 um margin (19 nets in
  the south margin and two in the north one in r17, the nearest wire edge
  0.216 um from the die edge, `make margin-wires`), so the LEF obstructions
  reach all but 0.211 um south and 0.427 um north of the height. That is
  more than the minimum spacing of M2 to M6, so a sibling's wires may reach
  its own edge.
- Sign-off's static drop (1.89%) rests on the workload's activity, whose
  standard cells draw 24.8 mW at TT. With OpenSTA's default activity at SS
  they draw 229 mW, and the drop on VDD is 11.5% with any of
  `analyze_power_grid`'s source types (`make ir-sources`; the flow's final
  report reads 16.9% at 304 mW, a difference not traced).
- The die height (86.670 um) is not a whole number of M4 tracks, so copies
  stacked at exactly that pitch have their pins off the chip's M4 grid. A
  pitch of 86.688 um (1,806 tracks) keeps every copy on it
  (doc/integration.rst).
- Release 1.0's constraints call `at_mean_arrival` from the sign-off
  command's SDC helper, so the chip must load that helper or replace it.
  Read in OpenSTA on the Verilog netlist, their patterns
  `u_regs?ack_rdata*` and `u_regs?ack_error*` also match nothing, which
  drops the bound on the acknowledge fields (setup -787.8 ps at SS in
  `u_apb` instead of +3.65 ps). Release 1.1's constraints give the
  arrivals as numbers and widen those patterns (`make handoff-sdc-check`).
- Release 1.1's setup margin at SS is +1.17 ps (`u_regs/ack_rdata[30]`),
  against +3.65 ps in release 1.0. The ECO's route moved wires of release
  nets beside the new cells and left -21.4 ps on the read mux of
  `core_regs`, which 16 swaps from RVT to LVT recovered; placement
  estimates had shown no loss.
- The ECO takes in the resynthesized cones whole: 302 gates, most of them
  a second read mux for `ack_rdata[0]` and `ack_rdata[1]`, where a patch to
  the old next-state logic would take a few gates. The replaced cones of
  release 1.0 stay in place with no load.
- The exact-cycle cases of revision 2 (an event and its clear in one cycle,
  each of the six sources alone) are tested only by `tb/unit/apb_regs_tb.v`
  on the patched copy (`make eco1-unit`, in CI); sign-off's mutants and
  coverage use the top-level bench, which cannot align them. The
  generated case summaries under `tests/cases` still give release 1.0's
  `IRQ_STATUS`, and the patched bench derives `ERROR` from the sticky
  bits.
- The fakeram and fakeregfile macros are empty in the GDS, as the kit
  ships them.
- Two mutants survive the top-level bench within the bars of `signoff`,
  and both are equivalent. Inverting one address bit of the bank clear
  after reset (`bin_bank`, `init_addr[5]`) only reorders the 128 clear
  writes, each still writes zero once, and nothing else writes the buffer
  during the clear. Losing the reset of `spec_sep`'s `feed_first` differs
  only in the cycle after the first reset edge, and the pulse it leaves
  writes one entry of `xform_ctrl`'s tag store, which the first block
  writes again before any read. A third, a reset value of 1 for the valid
  flag of `corr_div`'s seventh stage (`g_stage[7].valid_q`), survived once
  the timing changes of commit 9108557 moved the cycle at which a stale
  quotient sits there. It is now caught by `+test=divider_reset`, which
  resets the core in each of 24 cycles while ring 1's second-pass words of
  `far_center` reach the divider. With that reset value, 4 of the 24
  resets let a clamped quotient out, and `STATUS` reads `QUOT_CLAMP`
  after the bank clear. The window is a fixed cycle count after the last
  beat, so a change to the transform schedule can move it away again.
- The catch of `run_accum`'s power gather reset rests on the running-sum
  memory starting at all ones and on a reset landing on ring 0's power
  words, neither of which the specification defines.
- `sum_saturation` replays one frame 305 times (about 2.5 million cycles),
  which makes the gate-level simulations of `signoff` long.
- Only `ANGLES = 64` is built (the reason is in run r01). The saving at
  32 was estimated in run r01, and 32 was never synthesized. At 64 the
  design has 82,385 standard cells and ten macros at synthesis (run r07;
  the synthesis report's 82,395 counts the macros), 65% over the estimate of
  about 50,000 and within the locked ceiling of 100,000.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy.

## Test command

```
make ci
```

This runs three parts side by side. Two are the flows through detailed
placement with scan, of release 1.0 (8 threads) and of the 1.25 GHz grade
(7 threads, `make flow-check-1250`), each followed by the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` of its level on the placed
database and the floorplan and scan check. The other
is the model's self-checks and the generators' checks, then the unit benches
under `tb/unit` (`make unit`, Icarus) and the same benches on release 1.1's
patched copy (`make eco1-unit`) beside `signoff run
signoff/xcc_engine.toml --only lock,design,bench,mutants,coverage` (12 cores).
Release 1.1's function groups (`make eco1-function`, about seven minutes on
four cores) run at its sign-off, not in CI.
`.ci/run` installs what is missing, calls it and prints the time it took:
20 min 14 s on a clean clone of 1f24de5 with an empty home folder and
nothing else running (24 min 6 s on 8eda3ca while a sign-off run on eight
cores shared the machine).

## Building

| Command | What it does |
|---|---|
| `make place` (also `synth`, `floorplan`, `cts`, `route`, `finish`) | the flow up to that stage in `build/flow`; each stage restarts only when its inputs changed in content |
| `make eco` | the ECO stage on the routed database, then the final report and GDS of the `eco` variant |
| `make handoff` | GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF and constraints in `build/handoff` (release 1.0, `make handoff-base`) and in `build/handoff/eco1` (release 1.1) |
| `make signoff` | all three levels from a clean checkout: `make signoff-base` (release 1.0's stages, hand-off, `signoff run --record` and the own scripts) and `make signoff-eco1` (release 1.1's ECO, hand-off, `signoff run signoff/xcc_engine_eco1.toml --record` and `make own-checks-eco1`), beside them the grade's stages and hand-off, and then `make signoff-1250` |
| `make eco1-src`, `make eco1-synth` | release 1.1's RTL, model and benches, patched from `eco/*.patch` into `build/eco1/src`, and their synthesis with release 1.0's settings |
| `make eco1` | the functional ECO on release 1.0's ECO database (`eco/eco1.tcl`, then the setup fix `eco/eco1_setup.tcl`), its final report and GDS |
| `make handoff-eco1`, `make views-eco1` | release 1.1's views in `build/handoff/eco1` with its stand-alone constraints; committed copies under `views/eco1/` |
| `make handoff-sdc`, `make handoff-sdc-check`, `make handoff-sdc-negative` | the stand-alone constraints for each mode and corner; their port slacks against release 1.0's constraints with the sign-off helper; the check on six doctored files |
| `make own-checks-eco1` | the own scripts on the ECO database and the patched RTL, the floorplan and scan check, and `make handoff-sdc-check` |
| `make eco1-unit`, `make eco1-function` | the unit benches and the function groups of `signoff/xcc_engine_eco1.toml` on the patched copy |
| `make picture-eco1` | the routed layout round the ECO's new cells |
| `make own-checks`, `make own-negative` | scan shift and four-state netlist simulations, Vt mix, clock figures, the router's own count after the ECO route; and each of them on a planted fault |
| `make zone-split` | outline and zone split from the synthesized areas |
| `make picture` | layout picture of a database |
| `make vt-report` | threshold mix by unit, leakage, slack and throughput for doc/vt_throughput.rst |
| `make check-lef`, `make view-timing` | the LEF abstract as the chip reads it; one input and one output path through the slow Liberty view against the block |
| `make margin-wires` | routed wires in the die margin along the long edges, from the ECO database's DEF |
| `make ir-sources` | the drop on VDD at SS with OpenSTA's default activity, for each source type of `analyze_power_grid` |
| `make views` | committed copies of the LEF and Liberty views under `views/` |
| `make place-1250` (also `synth-1250` to `finish-1250`), `make eco-1250` | the 1.25 GHz grade's stages and ECO in `build/1250/flow`, on seven threads |
| `make handoff-1250`, `make views-1250` | the grade's views and stand-alone constraints in `build/handoff/1250`; committed copies under `views/1250/` |
| `make signoff-1250`, `make own-checks-1250` | `signoff run signoff/xcc_engine_1250.toml --record` and the own scripts on the grade's ECO database, with `make own-unloaded` |
| `make grade-measure`, `make shift-gate-probe`, `make vt-report-1250` | failing endpoints by class under the grade's constraints; one port's checks through its clock gate in modes shift and func; the grade's threshold mix report |

`make signoff` runs the grade's stages and hand-off beside the two
releases (7 threads against their 8) and its sign-off after theirs, since
its `frozen` check reads release 1.1's ECO database. For all three
levels from a fresh clone it took 207 minutes in run r24 (commit
2982667): release 1.0 routed at 64 minutes, its ECO database at 85, its
hand-off at 94, its sign-off ended at 116 and its own scripts at 121;
the grade routed at 77, its ECO database at 103 and its hand-off at 112,
beside release 1.0; release 1.1's ECO, hand-off, sign-off and own scripts
from 123 to 174; then the grade's hand-off again (4 minutes), its
sign-off (20) and its own scripts (9) (`runs/r24_fresh_clone.rst`). Run r22 took the grade's stages
to the ECO database in about 100 minutes on seven threads (synthesis and
floorplan 4, placement 12, tree 10, global route 17, detailed route 27,
final reports and ECO about 32), its hand-off in about 5, its sign-off in
30 and its own scripts in about 11.

`make signoff` of both levels from a fresh clone took 201.5 minutes on
eight threads in run r20 (commit cdfe06b): release 1.0's stages to its
ECO database and GDS 87 minutes (detailed route 24), its hand-off 3, its
sign-off 29 and its own scripts 10; release 1.1's patched copy 3, its ECO
24, its hand-off 5, its sign-off 30 and its own scripts 11
(`runs/r20_fresh_clone.rst`). For release 1.0 alone, from a fresh clone,
it took 199 minutes in run r13 and 265 minutes in run r18 (commit
0b12d14), on the machines of those runs. In run r15, with no
non-default rule on the clock nets, detailed routing took 56 minutes and
14.5 GB (29.4 GB in r13), and the run reached the ECO in 155 minutes on a
machine shared with other runs. Run r17 reached the ECO in about 2 h 20 min
(detailed routing 50 minutes and 14.5 GB), and the release sign-off run
took 46 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the engine, one module a file |
| `tb/` | the top-level testbench, unit benches, macro simulation models |
| `model/` | bit-exact reference model and its figures |
| `tests/cases/` | generated bench inputs and expected results, with the generator |
| `constraints/` | SDC by mode; `constraints/1250/` for the 1.25 GHz grade |
| `flow/` | ORFS settings and Tcl hooks; `flow/1250/` for the grade's settings, its design file and its pre-route step |
| `eco/` | release 1.1's patches, ECO scripts and design file |
| `views/` | committed LEF and Liberty views of release 1.0, and of releases 1.1 (`views/eco1/`) and 1.2 (`views/1250/`) |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, threshold mix and throughput report, release note |
| `runs/` | run table, run records, layout pictures |
