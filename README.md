# xcc_engine

`xcc_engine` is the angular cross-correlation engine of an X-ray area-detector
back-end ASIC. It takes one detector module's 128 x 128 frames at two pixels a
clock, sums every frame into 1,024 polar bins (16 rings of 64 angles), and
transforms each ring twice through one 64-point FFT to get its angular power
spectrum and its normalized angular autocorrelation. Both are added to running
sums over a run of frames and streamed out at the end of the run. It is
hardened once in ASAP7 at 1.125 GHz as one flat macro with ten SRAM macros, and
the chip places eight copies side by side.

![routed layout](runs/r11_routed.png)

The picture is the ECO database of run r11, one colour per unit: the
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

Run r11 (scripts of commit f9aeb9d, ECO of commit 67ba950) was routed, taken
through the ECO stage, given its hand-off views (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF, SDC), and given a whole sign-off run in
both modes at SS, TT and FF on the ECO database. That run, with the pending
list of commit 6a2917e, ended `SIGNOFF PASS xcc_engine: 27 passed`. An
earlier whole run on the same database had passed every check in substance
but ended `SIGNOFF FAIL`, because four rows of the pending list it read had
nothing left under them. The figures are in `runs/signoff.csv` and
[runs/r11_routed.rst](runs/r11_routed.rst).

Two things keep the design from being signed off. The own clock figures
fail (skew and insertion delay, below), and the pass came from `signoff
run` on the r11 databases, not from one `make signoff` from a clean
checkout. Such a run (r12, `make signoff` in a fresh clone with an empty
home folder) built the same tree database as r11 (equal file hash), routed
with the same violation count at every iteration and made the same ECO
edits, though its global-route database differed from r11's in content. A
termination signal ended it during its ECO route, and there was no time to
run it again, so it did not reach sign-off.

Closed: the function at the ports against the model (twelve bench runs,
coverage 99.7% of lines and 99.5% of branches, mutants 96.7% of all and 95%
in control logic), the throughput targets, timing at every corner and mode,
electrical limits, clock slew, IR drop, DRC, LVS, the floorplan and scan
chains, the Vt mix and the own scan and reset simulations on the routed
netlist.

Open: clock skew (99.7 ps against 60 ps) and insertion delay (667.3 ps
against 650 ps) from the own clock figures, the cell count against the
estimate, and a whole `make signoff` from a clean checkout.
**The design is not signed off.**

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | WNS no worse than -44 ps at placement, ideal clocks | -15.5 ps, TNS -0.03 ns | run r08 (as r07) |
| Core clock at SS, routed | 889 ps | WNS +5.9 ps, TNS 0 | run r11 after ECO, `signoff` |
| Setup at TT and FF, shift mode | no miss | +155.6 / +220.1 ps func, +198.1 ps or better shift | run r11 after ECO, `signoff` |
| Hold, routed | no miss at any corner | +1.2 ps at FF, +5.2 ps at TT, +8.1 ps at SS; `scan_out[2]` output hold +30.0 ps at FF | run r11 after ECO, `signoff` |
| Clock pin slew | 60 ps at TT | 34.6 ps | run r11 after ECO, `signoff` |
| Clock skew and insertion delay (clk, SS) | 60 ps and 650 ps | 99.7 ps and 667.3 ps | run r11 after ECO, `scripts/clock_figures.tcl` |
| Port registers (clk, SS) | within 44.5 ps of the mean | 13.5 ps | run r11 after ECO, `signoff` |
| Static IR drop | 3% per rail | VDD 1.90%, VSS 1.61% | run r11 after ECO, `signoff` |
| Vt mix, routed | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, RVT 82.9% | run r11 after ECO, `scripts/vt_mix.tcl` |
| Slew and capacitance | Liberty limits | 0 pins over (worst slew 279 ps of 320 ps) | run r11 after ECO, `signoff` |
| DRC, LVS | clean | clean | run r11 after ECO, `signoff` |
| Power | (estimate) | 97.7 mW at TT | run r11 after ECO, `signoff` |
| Frame intake (workload) | at most 8,600 cycles | 8,251 | bench `+test=workload` |
| Transform stall | 0 | 0 | bench `+test=workload` |
| Workload frames | at least 4 | 4 | bench `+test=workload` |
| Readout cycles | about 1,536 | 1,536 | bench `+test=workload` |
| Transform of one frame | before the next frame ends | 4,596 cycles | bench `+test=workload` |
| Cells | about 50,000 (estimate); 100,000 locked | 82,395 at synthesis, 89,731 routed | run r08, run r11 |
| Bin update latency | at most 5 cycles | 3 edges | unit bench `bin_bank_tb` |
| Utilization | 54% at floorplan | 54% of synthesized area; 53.6% of free area routed | run r08, run r11 |
| Outline | four to one | core 342.85 x 85.59 um, die 347.17 x 89.91 um (31,213 um2) | frozen, `flow/config.mk` |
| Global route | no overflow | 0 overflow, 18.47% of resources | run r11 |
| Detailed route | no violation | 0 after seven iterations, 0 after the ECO route | run r11 |

Timing figures that involve the SRAM macros are estimates, because their
Liberty views are typical only. The figures name the run that made them.
Runs are listed in [runs/README.rst](runs/README.rst), and every miss stands
in `signoff/pending`.

## Known weaknesses

- The clk registers' arrivals spread over 99.7 ps at SS once routed (567.7
  to 667.3 ps), against the own targets of 60 ps of skew and 650 ps of
  insertion delay. The spread lies inside groups that the balance moves as
  one: 83 ps across the registers of `u_div/u_block_gate`, 80 ps across
  `u_xform/u_gate` and 70 ps in the ungated tree, while the large gated
  trees stay within 26 ps. In those groups only some leaves got a
  spread-leaf buffer at the end of a long wire, and the latest registers
  (`u_div/block_map`, 667 ps) sit behind one of them. Balancing each leaf
  of such a group, rather than the group's mean, is the next change.
- The spread-leaf buffers of `u_div/block_clk` sit at the end of wires up
  to 200 um long (157 ps of input slew at FF), which made a hold path into
  `u_div/block_map` the worst before the ECO (-25.6 ps at FF). The ECO
  repairs it with buffers.
- The chain that the pclk flops close ends on `u_apb.pslverr`, about 250 ps
  of tree ahead of clk. Six delay buffers from the ECO stage give its scan
  output +30.0 ps of output hold in shift mode at FF. Stitching that chain
  so that it ends on a clk flop would remove the cause.
- The ECO route depends on taking the tree's non-default rules off the
  clock nets before routing, because the router cannot meet double spacing
  on the finished root wires at the clock gates' M1 pins. The ECO leaves
  clock nets alone, so a later ECO that moves a clock net would route it
  with the kit's default spacing.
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
| `make handoff` | GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF and constraints in `build/handoff` |
| `make signoff` | all of the above from a clean checkout, `signoff run --record` (writes `runs/signoff.csv`), and the own scripts |
| `make own-checks`, `make own-negative` | scan shift and four-state netlist simulations, Vt mix, clock figures; and each of them on a planted fault |
| `make zone-split` | outline and zone split from the synthesized areas |
| `make picture` | layout picture of a database |

A full run to the routed database takes about 90 minutes on eight threads,
half of it in detailed routing, which needs about 28 GB of memory. The ECO
stage takes about 20 minutes and the whole sign-off run about an hour. Two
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
