# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. It is
hardened once in ASAP7 at 1.125 GHz as one flat macro with ten SRAM macros, and
the chip places eight copies side by side.

![placed layout](runs/r07_place.png)

The picture is the detailed placement of run r07, one colour per unit: the
two remap lanes (greens) in the input zone at the west end, the eight bank
buffers in four columns with their logic in the channels, the FFT (purple)
and the separation (cyan) around the spectrum buffer, the running-sum macro
upright at the start of the accumulate zone, and the divider and the
accumulator east of it, beside the result and APB pins.

## Status

The RTL is frozen (commit 9108557), with the outline fixed from its
synthesized area. The flow runs from the checkout to GDS, an ECO stage and
the hand-off views (`make handoff`), and `make signoff` adds the whole
sign-off run and the project's own scripts. Figures below come from run r07
(commit f3fb923) unless named otherwise.

Closed: the function at the ports against the model (eleven bench runs,
coverage and mutants through `signoff`), the throughput targets, placed
timing before freeze, the floorplan (outline, zones, macros, pins, grid,
scan chains) and the flow checks.

Open: see the table and `signoff/pending`. **The design is not signed off.**

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | WNS no worse than -44 ps at placement, ideal clocks | -14.8 ps, TNS -0.09 ns | run r07 |
| Core clock at SS, after the tree | 889 ps | WNS +0.4 ps, TNS 0, hold +8.3 ps (placement parasitics) | run r07 |
| Frame intake (workload) | at most 8,600 cycles | 8,251 | bench `+test=workload` |
| Transform stall | 0 | 0 | bench `+test=workload` |
| Workload frames | at least 4 | 4 | bench `+test=workload` |
| Readout cycles | about 1,536 | 1,536 | bench `+test=workload` |
| Transform of one frame | before the next frame ends | 4,596 cycles | bench `+test=workload` |
| Cells | about 50,000 (estimate); 100,000 locked | 82,395 at synthesis | run r07 |
| Bin update latency | at most 5 cycles | 3 edges | unit bench `bin_bank_tb` |
| Utilization at floorplan | 54% | 54% of synthesized area (15,868 um2); 48.5% of free area at global placement | run r07 |
| Outline | four to one | core 342.85 x 85.59 um, die 347.17 x 89.91 um (31,213 um2) | frozen, `flow/config.mk` |
| Global route | no overflow | 0 overflow, 18% of resources | run r07 |

The figures name the run that made them. Runs are listed in
[runs/README.rst](runs/README.rst), and every miss stands in `signoff/pending`.

## Known weaknesses

- Three mutants survive the top-level bench within the bars of `signoff`.
  Two are equivalent. Inverting one address bit of the bank clear after
  reset (`bin_bank`, `init_addr[5]`) only reorders the 128 clear writes,
  each still writes zero once, and nothing else writes the buffer during
  the clear. Losing the reset of `spec_sep`'s `feed_first` differs only in
  the cycle after the first reset edge, and the pulse it leaves writes one
  entry of `xform_ctrl`'s tag store, which the first block writes again
  before any read. The third, the reset value of `corr_div`'s last stage
  valid, was caught by a reset during a transform until the timing changes
  of commit 9108557 moved the cycle at which a stale quotient sits there.
  It is owed a better test.
- The catch of `run_accum`'s power gather reset rests on the running-sum
  memory starting at all ones and on a reset landing on ring 0's power
  words, neither of which the specification defines.
- `sum_saturation` replays one frame 305 times (about 2.5 million cycles),
  which makes the gate-level simulations of `signoff` long.
- Only `ANGLES = 64` is built (the reason is in run r01).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy.

## Test command

```
make ci
```

This runs the model's self-checks and the generators' checks, the unit benches
under `tb/unit` (`make unit`, Icarus), and then side by side `signoff run
signoff/xcc_engine.toml --only lock,design,bench,mutants,coverage` and the flow
through detailed placement with scan, the flow checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` on the placed
database and the floorplan check. `.ci/run` installs what is missing and calls
it.

## Building

| Command | What it does |
|---|---|
| `make place` (also `synth`, `floorplan`, `cts`, `route`, `finish`) | the flow up to that stage in `build/flow`; each stage restarts only when its inputs changed in content |
| `make eco` | the ECO stage on the routed database, then the final report and GDS of the `eco` variant |
| `make handoff` | GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF and constraints in `build/handoff` |
| `make signoff` | all of the above from a clean checkout, `signoff run`, and the own scripts |
| `make own-checks`, `make own-negative` | scan shift and four-state netlist simulations, Vt mix, clock figures; and each of them on a planted fault |
| `make zone-split` | outline and zone split from the synthesized areas |
| `make picture` | layout picture of a database |

A full run to the hand-off views takes about two hours on eight threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the engine, one module a file |
| `tb/` | the top-level testbench, unit benches, macro simulation models |
| `model/` | bit-exact reference model and its figures |
| `tests/cases/` | generated bench inputs and expected results, with the generator |
| `constraints/` | SDC by mode |
| `flow/` | ORFS settings and Tcl hooks |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
