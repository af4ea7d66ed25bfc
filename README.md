# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. It is
hardened once in ASAP7 at 1.125 GHz as one flat macro with ten SRAM macros, and
the chip places eight copies side by side.

![placed layout](runs/r04_place.png)

The picture is the detailed placement of run r04, one colour per unit: eight
bank macros in four columns, the spectrum buffer on the south edge, and the
running-sum macro turned on the north edge at the east end. The FFT (purple)
and the remap lanes (greens) are not yet held in their zones.

## Status

The RTL, the bit-exact model, the testbench and the flow through detailed
placement with scan chains are in place. The figures below come from commit
029f3b9 (run r04) and from the bench on the same RTL.

Closed: the function at the ports against the model (ten bench runs, coverage
and mutants through `signoff`), the throughput targets, the floorplan
(outline, macros, pins, grid, scan chains, zone report) and the flow checks.

Open: placed setup timing misses the -44 ps freeze target (r04: -87.5 ps, the
CORDIC of lane 0), the units are not held in their zones, and the cell count is 1.74 times
the estimate. Clock tree, routing, sign-off in both modes, the own scripts of
sign-off (scan shift, four-state, Vt mix) and the hand-off views have not been
run, so **the design is not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 889 ps, WNS no worse than -44 ps at placement | -87.5 ps, TNS -1.7 ns (miss) | run r04 |
| Frame intake (workload) | at most 8,600 cycles | 8,251 | bench `+test=workload` |
| Transform stall | 0 | 0 | bench `+test=workload` |
| Workload frames | at least 4 | 4 | bench `+test=workload` |
| Readout cycles | about 1,536 | 1,536 | bench `+test=workload` |
| Transform of one frame | before the next frame ends | 4,596 cycles | bench `+test=workload` |
| Cells | about 50,000 (estimate); 100,000 locked | 86,836 at synthesis (89,808 in r01) | run r04 |
| Bin update latency | at most 5 cycles | 3 edges | unit bench `bin_bank_tb` |
| Utilization at floorplan | 54% | 53.9% of synthesized area; 49.0% of free area at global placement | run r04 |
| Outline | four to one | 351.6 x 91.1 um die, core 347.3 x 86.7 um | run r04 |
| Vt mix, IR drop, DRC, LVS, hold | see the specification | not measured (no routed design) | |

The figures name the run that made them. Runs are listed in
[runs/README.rst](runs/README.rst), and every miss stands in `signoff/pending`.

## Known weaknesses

- Six mutants survive the top-level bench within the bars of `signoff`: bit
  19 of a carry-save row in
  `ring_calc`, one address bit of the bank clear after reset (it only
  reorders the clear), `hs_rst` stuck low, and the resets of three valid
  flops (`spec_sep` feed start, a `corr_div` stage, `run_accum`'s power
  gather). Each is owed a better test.
- `CORR_SUM_SAT` and `POWER_SUM_SAT` need hundreds of frames and are reached
  only in the `run_accum` unit bench.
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
under `tb/unit` (`make unit`, Icarus), `signoff run signoff/xcc_engine.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement with
scan, the flow checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` on the placed
database and the floorplan check. `.ci/run` installs what is missing and calls
it.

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
