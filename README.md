# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. It is
hardened once in ASAP7 at 1.125 GHz as one flat macro with ten SRAM macros, and
the chip places eight copies side by side.

![routed layout](runs/r08_routed.png)

The picture is the routed database of run r08, one colour per unit: the
two remap lanes (greens) in the input zone at the west end, the eight bank
buffers in four columns with their logic in the channels, the FFT (purple)
and the separation (cyan) around the spectrum buffer, the running-sum macro
upright at the start of the accumulate zone, and the divider and the
accumulator east of it, beside the result and APB pins.

## Status

The RTL is frozen (commit 9108557), with the outline fixed from its
synthesized area. The flow runs from the checkout to GDS, an ECO stage and
the hand-off views (`make handoff`), and `make signoff` adds the whole
sign-off run and the project's own scripts.

Run r08 (commit 01e9210) is the first routed design with a whole sign-off
run in both modes at SS, TT and FF, made on its routed database before the
ECO stage. Its figures are in `runs/signoff.csv` and
[runs/r08_routed.rst](runs/r08_routed.rst). It ended `SIGNOFF FAIL` with 23
checks passed and four failed: slack, clocks, electrical and ir. DRC, LVS,
routing, equivalence and gate-level simulation passed.

Changes made after r08 and not yet in a whole routed run: the ECO stage's
fixes for constant-net slew, scan output buffers and the `scan_out[2]`
output hold (on r08 the ECO ran to the end and the hand-off views were
written, but its route kept 347 violations, mostly clock nets against the
rails, so the base database stays the recorded result), the denser power grid (run r09 reached global route with it, with
no overflow), and the restart dates of `scripts/stage_stamps.sh`.

Closed: the function at the ports against the model (twelve bench runs,
coverage 99.7% of lines and 99.5% of branches, mutants 96.7% of all and
95% in control logic), the
throughput targets, placed timing, the floorplan and scan chains, DRC, LVS,
routing, the Vt mix and the own scan and reset simulations on the routed
netlist.

Open: see the table and `signoff/pending`. **The design is not signed off.**

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | WNS no worse than -44 ps at placement, ideal clocks | -15.5 ps, TNS -0.03 ns | run r08 (as r07) |
| Core clock at SS, routed | 889 ps | WNS -19.4 ps, 5 endpoints | run r08, `signoff` |
| Hold, routed | no miss at any corner | -11.5 ps at FF (21 endpoints); `scan_out[2]` output hold in shift -87.3 ps at SS | run r08, `signoff` |
| Clock pin slew | 60 ps at TT | 179 ps, 188 pins | run r08, `signoff` |
| Clock skew and insertion delay (clk, SS) | 60 ps and 650 ps | 98.6 ps and 682.0 ps | run r08, `scripts/clock_figures.tcl` |
| Port registers (clk, SS) | within 44.5 ps of the mean | 28.6 ps | run r08, `signoff` |
| Static IR drop | 3% per rail | VDD 3.57%, VSS 3.06%; 1.90% and 1.61% with the grid now in `flow/pdn.tcl` (grid rebuilt alone on r08) | run r08, `signoff` |
| Vt mix, routed | SLVT at most 35%, RVT at least 30% | SLVT 0.3%, RVT 82.9% | run r08, `scripts/vt_mix.tcl` |
| Slew and capacitance | Liberty limits | 131 pins over the slew limit on constant nets | run r08, `signoff` |
| DRC, LVS | clean | clean | run r08, `signoff` |
| Power | (estimate) | 97.0 mW at TT | run r08, `signoff` |
| Frame intake (workload) | at most 8,600 cycles | 8,251 | bench `+test=workload` |
| Transform stall | 0 | 0 | bench `+test=workload` |
| Workload frames | at least 4 | 4 | bench `+test=workload` |
| Readout cycles | about 1,536 | 1,536 | bench `+test=workload` |
| Transform of one frame | before the next frame ends | 4,596 cycles | bench `+test=workload` |
| Cells | about 50,000 (estimate); 100,000 locked | 82,395 at synthesis | run r08 |
| Bin update latency | at most 5 cycles | 3 edges | unit bench `bin_bank_tb` |
| Utilization | 54% at floorplan | 54% of synthesized area; 53.8% of free area routed | run r08 |
| Outline | four to one | core 342.85 x 85.59 um, die 347.17 x 89.91 um (31,213 um2) | frozen, `flow/config.mk` |
| Global route | no overflow | 0 overflow, 17.9% of resources | run r08 |
| Detailed route | no violation | 0 after seven iterations, 415,011 um of wire | run r08 |

Timing figures that involve the SRAM macros are estimates, because their
Liberty views are typical only. The figures name the run that made them.
Runs are listed in [runs/README.rst](runs/README.rst), and every miss stands
in `signoff/pending`.

## Known weaknesses

- The clock tree misses its targets on the routed design. Eight leaf nets of
  the small gated trees (`u_xform`, `u_div`) carry 19 to 21 fF of wire and
  reach 179 ps of slew at TT against 60 ps, and the branch balance that
  holds the groups within about 60 ps after the tree ends at 98.6 ps of skew
  and 682 ps of insertion delay once routed. The likely cause is the sink
  clustering of those trees, which spreads a leaf over a long wire.
- The chain that the pclk flops close ends on `u_apb.pslverr`, about 250 ps
  of tree ahead of clk, so its scan output misses output hold in shift mode
  by 87 ps at SS. The ECO stage adds delay there. Stitching that chain so
  that it ends on a clk flop would remove the cause.
- The ECO route stopped twice on a pin without an access point
  (`u_lane_0/ring_pipe[9]/SI`, DRT-1231). The ECO retries such a pin and
  routes again. On r08 the second attempt passed that pin, but the route
  stopped improving at 347 violations (304 metal spacing, 27 shorts, mostly
  clock nets with their non-default rule against the M1 and M2 rails).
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

A full run to the routed database takes about 90 minutes on eight threads,
half of it in detailed routing, which needs about 28 GB of memory. Two
routes or a route beside a whole `signoff` run do not fit in 48 GB.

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
