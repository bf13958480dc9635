#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

import numpy as np


def fail(message):
    print(f"FAIL doctor: {message}")
    sys.exit(1)


def lines_of(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text().splitlines()


# POWER TABLE CASES
def scaled(power, classes, out):
    """The state_b bank draws 10 % more than sign-off measured."""
    lines = lines_of(power)
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "u_core.u_tracker.u_state_b.u_macro":
            fields[2] = repr(float(fields[2]) * 1.1)
            fields[5] = repr(sum(float(value) for value in fields[2:5]))
            lines[number] = "\t".join(fields)
            break
    else:
        fail("no state_b macro in the power table")
    (out / "instances.tsv").write_text("\n".join(lines) + "\n")
    shutil.copy(classes, out / "classes.tsv")


def stray(power, classes, out):
    """One logic cell comes out under a name of no unit and on no net."""
    lines = lines_of(power)
    victim = next(line.split("\t")[0] for line in lines[1:] if line.startswith("_") and "nand2" in line)
    lines = [line.replace(victim, "stray_cell", 1) if line.split("\t")[0] == victim else line for line in lines]
    (out / "instances.tsv").write_text("\n".join(lines) + "\n")
    listing = []
    for line in lines_of(classes):
        fields = line.split("\t")
        if fields[0].replace("\\", "") == victim:
            fields[0] = "stray_cell"
            fields[4] = ""
            line = "\t".join(fields)
        listing.append(line)
    (out / "classes.tsv").write_text("\n".join(listing) + "\n")


# ACTIVITY CASE
def lost_flop(work, out):
    """The run notes every flop but one."""
    listing = lines_of(work / "activity.tsv")
    header = listing[0].split()
    words = int(header[header.index("words") + 1])
    records = listing[1:]
    drop = next(number for number, line in enumerate(records) if line.split("\t")[1] == "flop")
    raw = np.fromfile(work / "activity.bits", dtype=np.uint64).reshape(len(records), words)
    kept = [line for number, line in enumerate(records) if number != drop]
    renumbered = [f"{number}\t{line.split(chr(9), 1)[1]}" for number, line in enumerate(kept)]
    (out / "activity.tsv").write_text("\n".join([listing[0]] + renumbered) + "\n")
    np.delete(raw, drop, axis=0).tofile(out / "activity.bits")
    (out / "netlist.v").unlink(missing_ok=True)
    (out / "netlist.v").symlink_to(work / "netlist.v")


# PORT CASE
def port_count(ports, out):
    """The netlist run counts one write more on the first ring buffer."""
    lines = lines_of(ports)
    fields = lines[1].split("\t")
    fields[2] = str(int(fields[2]) + 1)
    fields[3] = str(int(fields[3]) + 1)
    lines[1] = "\t".join(fields)
    (out / "ports.tsv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["scaled", "stray", "lost_flop", "port_count"])
    parser.add_argument("--power")
    parser.add_argument("--classes")
    parser.add_argument("--activity", help="work folder of a workload run")
    parser.add_argument("--ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.case in ("scaled", "stray"):
        if not args.power or not args.classes:
            fail("give --power and --classes")
        {"scaled": scaled, "stray": stray}[args.case](args.power, args.classes, out)
    elif args.case == "lost_flop":
        if not args.activity:
            fail("give --activity")
        lost_flop(Path(args.activity).resolve(), out)
    else:
        if not args.ports:
            fail("give --ports")
        port_count(args.ports, out)
    print(f"doctored copy for {args.case} in {out}")


if __name__ == "__main__":
    main()
