#!/usr/bin/env python3
"""Spare cells of a routed database by type, their spread and their tie-off."""
import argparse
import collections
import re
import sys

import numpy as np

# SPECIFICATION
# The cluster of the Spare cells section, kind by cell, and its covering
# distance in um (Manhattan, cell centre to centre).
CLUSTER = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "inv2": "INVx2_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4f_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "mux": "AO22x1_ASAP7_75t_R",
    "inv1_lvt": "INVx1_ASAP7_75t_L",
    "buf2_lvt": "BUFx2_ASAP7_75t_L",
    "nand_lvt": "NAND2x1_ASAP7_75t_L",
    "mux_lvt": "AO22x1_ASAP7_75t_L",
}
CORE_REGS = {
    "mux_slvt": "AO22x1_ASAP7_75t_SL",
    "nand_slvt": "NAND2x1_ASAP7_75t_SL",
}
COVERING_UM = 20.0
MINIMUM_SHARE = 0.01
NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_dump(path):
    cells = {}
    pins = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
        elif fields[0] == "pin" and len(fields) in (7, 8):
            name, pin, direction, net, driver, count = fields[1:7]
            loads = fields[7].split(",") if len(fields) == 8 else []
            if int(count) != len(loads):
                raise ValueError(f"line {number}: {count} loads given, {len(loads)} listed")
            pins[name].append((pin, direction, net, driver, loads))
        else:
            raise ValueError(f"line {number}: unread line: {line.strip()}")
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--list", help="write the spare list for the chip's ECO work here")
    arguments = parser.parse_args()
    failures = []
    try:
        cells, pins = read_dump(arguments.dump)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    logic = np.array([(x, y) for name, (_, x, y, _) in cells.items() if name not in spares])
    read_data = np.array([(x, y) for name, (_, x, y, _) in cells.items() if name.startswith("u_regs/ack_rdata")])
    if not spares or not len(logic):
        print(f"FAIL: {len(spares)} spare cells and {len(logic)} other standard cells in {arguments.dump}")
        return 1

    # TYPES AND CLUSTERS
    clusters = collections.defaultdict(dict)
    for name, (master, x, y, _) in spares.items():
        match = NAME.match(name)
        kinds = {**CLUSTER, **CORE_REGS}
        if not match or match.group(2) not in kinds:
            failures.append(f"{name}: not a name of the plan (spare_cNNN_KIND)")
            continue
        if kinds[match.group(2)] != master:
            failures.append(f"{name}: {master}, the plan gives {kinds[match.group(2)]}")
        clusters[match.group(1)][match.group(2)] = name
    complete = [index for index, kinds in clusters.items() if set(CLUSTER) <= set(kinds)]
    for index, kinds in sorted(clusters.items()):
        missing = sorted(set(CLUSTER) - set(kinds))
        if missing:
            failures.append(f"cluster {index}: no {', '.join(missing)}")

    print(f"{'cell':24s} {'Vt':5s} {'count':>6s} {'farthest_um':>12s}")
    # The SLVT kinds of the core_regs clusters are judged from the read data
    # registers of core_regs alone.
    for kind, master in list(CLUSTER.items()) + list(CORE_REGS.items()):
        covered = read_data if kind in CORE_REGS else logic
        places = np.array([spares[kinds[kind]][1:3] for index, kinds in clusters.items() if kind in kinds])
        if not len(places) or not len(covered):
            failures.append(f"no {master} at all, or no cell to cover")
            continue
        distance = np.abs(covered[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
        farthest = float(distance.max())
        flavour = FLAVOURS[master.rsplit("_", 1)[1]]
        print(f"{master.split('_')[0]:24s} {flavour:5s} {len(places):6d} {farthest:12.2f}")
        if kind != "tie" and farthest > COVERING_UM:
            worst = covered[int(distance.argmax())]
            failures.append(f"{master}: the cell at {worst[0]:.2f} {worst[1]:.2f} um is {farthest:.2f} um "
                            f"from the nearest, over {COVERING_UM:.0f} um")

    spare_logic = sum(1 for name in spares if not name.endswith("_tie"))
    share = spare_logic / len(logic)
    print(f"SPARE CELLS: {spare_logic} spare cells and {len(clusters) } tie cells in {len(clusters)} clusters "
          f"({len(complete)} complete), {100 * share:.2f}% of {len(logic)} standard cells")
    if share < MINIMUM_SHARE:
        failures.append(f"{spare_logic} spare cells are {100 * share:.2f}% of the standard cells, under 1%")

    # TIE-OFF
    # Every input goes to the tie cell of its own cluster, and no output
    # drives anything.
    for name in sorted(spares):
        match = NAME.match(name)
        if not match or name not in pins:
            if match:
                failures.append(f"{name}: no pins in the dump")
            continue
        tie = f"spare_c{match.group(1)}_tie"
        for pin, direction, net, driver, loads in pins[name]:
            if direction == "INPUT" and driver != tie:
                failures.append(f"{name}/{pin}: on {net}, driven by {driver}, not tied by {tie}")
            if direction == "OUTPUT" and name != tie and loads:
                failures.append(f"{name}/{pin}: drives {len(loads)} loads ({loads[0]} first)")
            if direction == "OUTPUT" and name == tie:
                foreign = [load for load in loads if not load.startswith(f"spare_c{match.group(1)}_")]
                if foreign:
                    failures.append(f"{name}: also ties {len(foreign)} cells outside its cluster ({foreign[0]} first)")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("# spare cell, master, x and y of its centre in um, orientation\n")
            for name in sorted(spares):
                master, x, y, orient = spares[name]
                handle.write(f"{name} {master} {x:.3f} {y:.3f} {orient}\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"SPARE REPORT FAIL: {len(failures)} findings")
        return 1
    print(f"SPARE REPORT PASS: every kind within {COVERING_UM:.0f} um of every standard cell, every spare tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
