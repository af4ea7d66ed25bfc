# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. It is
hardened once in ASAP7 at 1.125 GHz as one flat macro with ten SRAM macros, and
the chip places eight copies side by side.

![placed layout](runs/r02_place.png)

The picture is the detailed placement of run r02 (eight bank macros in four
columns, the spectrum buffer on the south edge, the running-sum macro turned on
the north edge at the east end).

## Status

The RTL, the bit-exact model, the testbench and the flow through detailed
placement with scan chains are in place. Routing, sign-off in both modes and
the hand-off views are not done yet, so **the design is not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 889 ps, WNS no worse than -44 ps at placement | see runs/README.rst | run r02 |
| Frame intake (workload) | at most 8,600 cycles | 8,251 | bench `+test=workload` |
| Transform stall | 0 | 0 | bench `+test=workload` |
| Workload frames | at least 4 | 4 | bench `+test=workload` |
| Readout cycles | about 1,536 | 1,536 | bench `+test=workload` |
| Transform of one frame | before the next frame ends | 4,596 cycles | bench `+test=workload` |
| Cells | about 50,000 (estimate); 100,000 locked | 89,808 at first synthesis | run r01 |
| Bin update latency | at most 5 cycles | 3 edges | unit bench `bin_bank_tb` |
| Utilization at floorplan | 54% | 54% (51% of free area after scan swap) | run r01 |
| Outline | four to one | 353.5 x 91.6 um (run r01) | run r01 |
| Vt mix, IR drop, DRC, LVS, hold | see the specification | not measured (no routed design) | |

The figures name the run that made them. Runs are listed in
[runs/README.rst](runs/README.rst), and every miss stands in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy.

## Test command

```
make ci
```

This runs the model's self-checks, `signoff run signoff/xcc_engine.toml --only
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
