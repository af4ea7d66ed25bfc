# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. The engine is
hardened in ASAP7 as one flat macro with ten SRAM macros, and the chip places
eight copies side by side. Releases 1.0 and 1.1 run at 1.125 GHz, release
1.2 is a speed grade of release 1.1 at 1.25 GHz, and release 1.3 is release
1.2 with spare cells for metal-only fixes.

![Routed layout of release 1.2](runs/r22_routed.png)

Release 1.2's ECO database from run r22 (`make picture`), one colour per unit:
remap lanes (greens) at the west end, the eight bank buffers, the FFT (purple)
and separation (cyan), the running-sum macro, and the divider and accumulator.

## Targets and results

| Target | Specification | Source | 1.0 (r17) | 1.1 (r19) | 1.2 (r22) | 1.3 (r25) |
|---|---|---|---|---|---|---|
| Setup at SS, routed (TNS 0) | 889 ps (1.2: 800 ps) | `signoff` | +3.65 ps | +1.17 ps | +4.5 ps | +3.1 ps |
| Setup at TT / FF, func | no miss | `signoff` | +135.3 / +204.9 ps | +135.3 / +205.4 ps | +97.9 / +148.7 ps | +98.0 / +148.9 ps |
| Setup in mode shift, SS | no miss | `signoff` | +272.4 ps or more | +276.0 ps or more | +198.7 ps or more | +198.4 ps or more |
| Hold at SS / TT / FF | no miss | `signoff` | +17.4 / +12.8 / +5.7 ps | +18.2 / +13.3 / +5.4 ps | +20.7 / +13.9 / +5.1 ps | +22.3 / +13.5 / +5.0 ps |
| Port registers from the mean, SS | clk 44.5 ps (1.2: 40 ps) | `signoff` | 16.9 ps (pclk 12.0 ps) | 17.8 ps (pclk 12.2 ps) | 10.6 ps (pclk 23.1 ps) | within 40 ps (pclk 23.0 ps) |
| Skew and insertion, clk flops, SS | 60 and 650 ps (1.2: 54 and 585 ps) | `scripts/clock_figures.tcl` | 49.6 and 564.5 ps | 52.2 and 564.3 ps | 43.5 and 560.8 ps | 43.5 and 560.0 ps |
| Clock pin slew at TT | 60 ps | `signoff` | 46.7 ps | 46.7 ps | 45.7 ps | 45.7 ps |
| Slew and capacitance | Liberty limits | `signoff` | none over | none over | pass | pass |
| Static IR drop (estimate) | 3% per rail | `signoff` | VDD 1.89%, VSS 1.60% | VDD 1.89% | VDD 2.06%, VSS 1.75% | VDD 2.06% |
| Vt mix, routed | SLVT at most 35%, RVT at least 30% | own Vt check | SLVT 0.1%, RVT 80.7% | SLVT 0.1%, RVT 80.6% | SLVT 1.8%, RVT 79.6% | SLVT 1.8%, RVT 79.5% |
| Power at TT, workload (estimate) | none | `signoff` | 97.45 mW | 97.46 mW (leakage 1.33 mW) | 106.07 mW (leakage 1.35 mW) | 106.07 mW (leakage 1.35 mW) |
| DRC, LVS | clean | `signoff` | clean | clean | clean | clean |
| Router count after the ECO route | 0 | `make own-route` | 0 | 0 | 0 | 0 |
| Scan shift, reset X | pass | own netlist benches | 8 chains of 1,352 to 1,353 flops | 8 chains, 10,819 flops | 8 chains, 10,819 flops | 8 chains, 10,819 flops |
| Frame intake, stall, readout, transform (cycles) | 8,600, 0, about 1,536, within one frame | testbench `+test=workload` | 8,251, 0, 1,536, 4,596 | 8,251, 0, 1,536, 4,596 | 8,251, 0, 1,536, 4,596 | 8,251, 0, 1,536, 4,596 |
| Bin update | at most 5 cycles, no stall back to back | `bin_bank_tb` | 3 edges | unit unchanged | unit unchanged | unit unchanged |
| Outline | four to one, at most 31,214 um2 | `signoff` | 346.734 x 86.670 um, 30,051 um2 | kept | kept | kept |
| Utilization at the start (cells and macros over the core) | 54% | `scripts/check_floorplan.tcl` | 53.8% (15,777 over 29,344 um2); routed 53.2% of the core less the macros and their halos, cells and taps (`scripts/clock_figures.tcl`) | kept | 53.7% (15,748 over 29,344 um2) | kept |
| Cells | about 50,000 (estimate), 100,000 locked | `signoff`, `make vt-report` | 82,385 synthesized, 88,637 routed | 81,834 synthesized, 88,957 placed | 81,834 synthesized, 92,183 routed | 81,834 synthesized, 94,747 routed (2,424 spares) |
| Cells without a load | none in 1.2 | `make own-unloaded` | two tree buffers | 5 (cones, two tree buffers) | 0 of 91,331 | 0 besides the spares |
| ECO moves and removals | 0 and 0 | `signoff` `frozen` | | 0 and 0 (320 added, 16 resized, 477 nets rerouted) | | 0 and 0 (2,564 added, 62,586 nets rerouted) |
| Wire, routed | no overflow, no violation | `signoff` | 411,489 um | 414,822 um | 415,463 um | 416,187 um |

Release 1.0's sign-off figures are from r17's release run, release 1.1's from
r19's `--record` run, release 1.2's from r22 (repeated by r20 and r24) and
release 1.3's from r25 ([runs/signoff.csv](runs/signoff.csv)). The starting
utilizations are the floorplan check's, from `make ci` on a clean clone of
31b9462. Figures that rest on the macros' typical-only views (timing through
a macro, power, IR drop) are estimates. For release 1.0, sign-off also
reports a `clock_skew_ns` of 71.6 ps by its own definition, with no bar. The specification's skew is the spread of
the clk flops' arrivals that `scripts/clock_figures.tcl` measures.

## Status

Releases 1.0, 1.1, 1.2 and 1.3 are signed off. Run r26, one `make signoff` of
all four levels from a fresh clone of commit 2a431b5, ended `SIGNOFF PASS` at
`xcc_engine` (28 groups), `xcc_engine_eco1` (29), `xcc_engine_spare` (29) and
`xcc_engine_1250` (29) with every own script passing, in 235 minutes. It
rewrote `runs/signoff.csv` unchanged and rebuilt the views of all four levels
byte-identical to the committed ones. Release 1.3's `--release` run on its
build folder then ended `SIGNOFF PASS` (31 groups)
([runs/r26_fresh_clone.rst](runs/r26_fresh_clone.rst)).

| Release | Level | Built from | Signed off |
|---|---|---|---|
| 1.0 | `xcc_engine` | run r17, views of 9cb2822, documents of 31c315b | r17 release run from 1a29546 (30 groups), r20, r24, r26 |
| 1.1 | `xcc_engine_eco1` | commit c2f2205 on r19's release 1.0 database, views `views/eco1/` | r19 (`--release` 31 groups), r20 from a fresh clone of cdfe06b, r24, r26 |
| 1.2 | `xcc_engine_1250` | commit d4c71c2 (`make eco-1250`, run r22), views `views/1250/` | r22 (`--release` 31 groups), r24, r26 |
| 1.3 | `xcc_engine_spare` | commit b806e71 (spare stage, run r25), views `views/spare/` | r25 `--release` (31 groups), r26 from a fresh clone of 2a431b5 (`--release` 31 groups) |

Every target of the specification is met at all four levels. Release 1.3
(stage and views of commit b806e71) adds 140 clusters of 2,424 spares (2.6% of
the cells; in each, a scan flop and 16 gates, four of them LVT, plus SLVT gates
in the 22 `core_regs` clusters), every kind within 18.6 um of every cell
([runs/r25_spare.rst](runs/r25_spare.rst)). `signoff/pending` holds two rows:
`cell_count` (82,385 cells at synthesis against the estimate of about 50,000,
no target), and `shift_port_checks`, a `tool:` row on OpenSTA's handling of
clock gates in mode shift. The release note is
[doc/release_notes.rst](doc/release_notes.rst), the integration notes
[doc/integration.rst](doc/integration.rst), and the threshold mix and
throughput report [doc/vt_throughput.rst](doc/vt_throughput.rst). Runs are
listed in [runs/README.rst](runs/README.rst).

## Known weaknesses

- Release 1.2's setup margin at SS is +4.5 ps (`core_regs` thresholds into
  lane 1's ring compare). The bank accumulate loop has +6.3 ps (forwarding
  register) and +9.7 ps (macro read), under the +20 ps that the design review
  (G-1) asked. Its fallback was not needed and is not built.
- Hold at FF inside the block is +5.1 ps (1.2) and +5.4 ps (1.1) with the
  block's own extraction. A flat timing run of the chip may read it a few
  picoseconds worse, and none has been made (integration notes, Release 1.2
  at 1.25 GHz).
- In mode shift, 156 of 408 port checks (158 on release 1.1) are untimed in a
  plain OpenSTA session, because OpenSTA 3.1.0 passes no rising edge through
  an ICGx1 whose test enable is held at 1. Sign-off times them, and it alone
  times the hold of `scan_in` and `scan_out` (`make shift-gate-probe`).
- Releases 1.0 and 1.1 each hold two tree buffers without a load, and `make
  own-unloaded` fails on both. The grade removes them before its global route,
  and the releases are kept as built.
- The ECO's clock leaf balance delays 54 leaves by the measured arrivals of
  one routed database, a fix after the route with 10 ps under the target.
- The router runs wires in the long edges' 0.54 um margin (21 nets in r17,
  the nearest 0.216 um from the edge, `make margin-wires`), and the LEF
  obstructions stop short of both long edges by more than the M2 to M6
  spacing, so a sibling's wires may reach its own edge.
- The 1.89% static drop rests on the workload's activity (24.8 mW of
  standard-cell power at TT). With OpenSTA's default activity at SS (229 mW)
  the drop on VDD is 11.5% (`make ir-sources`). The flow's own 16.9% at
  304 mW differs, for a reason not traced.
- The die height (86.670 um) is not a whole number of M4 tracks; a pitch of
  86.688 um keeps stacked copies on the chip's M4 grid (integration notes).
- Release 1.0's constraints call `at_mean_arrival` from the sign-off
  command's helper, which the chip must load or replace. Read in OpenSTA on
  the Verilog netlist, their patterns `u_regs?ack_rdata*` and
  `u_regs?ack_error*` match nothing, which drops that bound (setup -787.8 ps
  at SS in `u_apb`). Release 1.1's constraints give the arrivals as numbers
  and widen the patterns (`make handoff-sdc-check`).
- Release 1.1's setup margin at SS is +1.17 ps (`u_regs/ack_rdata[30]`),
  against +3.65 ps in release 1.0. The ECO's route left -21.4 ps on the read
  mux of `core_regs`, which 16 LVT swaps recovered, although placement
  estimates had shown no loss.
- Release 1.1's ECO takes in its resynthesized cones whole (302 gates), and
  release 1.0's replaced cones stay in place with no load. The fakeram and
  fakeregfile macros are empty in the GDS, as the kit ships them.
- Revision 2's exact-cycle cases are tested only by `tb/unit/apb_regs_tb.v` on
  the patched copy (`make eco1-unit`), which sign-off's mutants and coverage
  do not use, and the case summaries under `tests/cases` still give release
  1.0's `IRQ_STATUS`.
- Two mutants survive the top-level testbench, and both are equivalent. A
  third is caught by `+test=divider_reset` only in a window that a change of
  the transform schedule can move (release note, Known weaknesses).
- The catch of `run_accum`'s power gather reset rests on the running-sum
  memory starting at all ones and on a reset landing on ring 0's power words,
  neither of which the specification defines.
- `sum_saturation` replays one frame 305 times (about 2.5 million cycles),
  which makes sign-off's gate-level simulations long.
- `ANGLES` was fixed at 64 without a trial synthesis at 32 or 128. From run
  r15's unit counts, 32 would add about 1,700 cells rather than save any, and
  128 would grow the design as well (estimates, specification, Size). At 64
  the design has 82,385 standard cells at synthesis (run r07), 65% over the
  estimate and within the locked ceiling of 100,000.
- The edge counts of the interface specification (stall lag, event bits,
  readout start, end of run, APB access) were measured on the RTL in run r27
  with a monitor, and the conflict-stall rules in run r28 with a bench and
  predictor, none of which is kept in the repository. No testbench was
  changed for them, and which of them the committed testbenches check edge
  by edge was not surveyed.
- Release 1.3's spare stage routes every signal net again, because routed
  round release 1.2's wires the tie nets stopped the router (DRT-1231, M2
  shorts) in eight tries (run r25). Setup at SS fell from +4.5 to +3.1 ps.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Test command

```
make ci
```

This runs the flows of release 1.0 (8 threads) and of the grade (7 threads,
`make flow-check-1250`) through detailed placement with scan, each followed by
the flow checks, `signoff run --early` and the floorplan and scan check. The
early checks of release 1.1 and of the spare level run on the placed databases
of release 1.0 and of the grade, whose constraints they share. Beside
them run the model's self-checks, the unit benches (`make unit`, `make
eco1-unit`) and `signoff run signoff/xcc_engine.toml --only
lock,design,bench,mutants,coverage` (12 cores). Release 1.1's function groups
(`make eco1-function`) run at its sign-off, not in CI. `.ci/run` installs what
is missing, calls `make ci` and prints the time it took, 26 min 41 s on a clean
clone of 204441f with an empty home folder and the machine to itself (24 min
31 s on 29eec93 on an earlier machine).

## Building

| Command | What it does |
|---|---|
| `make synth` to `make finish`, `make eco` | release 1.0's flow stages in `build/flow`, each restarted only when its inputs change, and its ECO stage |
| `make eco1-src`, `make eco1-synth`, `make eco1` | release 1.1's copy patched from `eco/*.patch`, its synthesis, and the functional ECO on release 1.0's database |
| `make synth-1250` to `make finish-1250`, `make eco-1250` | the grade's stages and ECO in `build/1250/flow` |
| `make handoff`, `make handoff-eco1`, `make handoff-1250` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints in `build/handoff` and its `eco1/` and `1250/` folders |
| `make views`, `make views-eco1`, `make views-1250` | the committed LEF and Liberty copies under `views/` |
| `make handoff-sdc`, `make handoff-sdc-check`, `make handoff-sdc-negative` | the stand-alone constraints, their port slacks against release 1.0's constraints with the sign-off helper, and the check on six doctored files |
| `make own-checks`, `make own-checks-eco1`, `make own-checks-1250`, `make own-negative` | the own scripts of each level, and each script on a planted fault |
| `make signoff-base`, `make signoff-eco1`, `make signoff-1250` | one level's `signoff run --record` and own scripts after its stages and hand-off |
| `make spare`, `make handoff-spare`, `make spare-report`, `make signoff-spare` | release 1.3's spare stage on the grade's ECO database, its hand-off, the spare report and its sign-off |
| `make signoff` | all four levels from a clean checkout, the spare level beside release 1.1, the grade's sign-off last because its `frozen` check reads release 1.1's database |
| `make eco1-function`, `make grade-measure`, `make shift-gate-probe` | release 1.1's function groups, the grade's endpoints by class, one port's checks through its clock gate |
| `make vt-report`, `make vt-report-1250`, `make picture`, `make picture-eco1` | threshold mix and throughput tables, layout pictures |
| `make zone-split`, `make check-lef`, `make view-timing`, `make margin-wires`, `make ir-sources` | outline from the synthesized areas, LEF and view checks, margin wires, drop with default activity |

`make signoff` of the four levels from a fresh clone took 235 minutes in run
r26 (commit 2a431b5) on this machine's 15 cores.

The RTL is in `rtl/`, the benches in `tb/`, the model in `model/`, bench inputs
in `tests/cases/`, constraints in `constraints/`, flow settings and hooks in
`flow/` (the grade's in `*/1250/`), release 1.1's patches in `eco/`, views in
`views/`, own checks in `scripts/` and the sign-off configuration in `signoff/`.
