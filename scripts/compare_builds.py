#!/usr/bin/env python3
"""Compare the saved databases of two builds of one commit."""
import argparse
import hashlib
import os
import subprocess
import sys

STAGES = ["1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "5_cts.odb",
          "6_grt.odb", "6_route.odb", "7_eco.odb", "7_setup.odb", "8_final.odb", "8_final.gds"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def dump(database, out, work):
    env = dict(os.environ, DATABASE=database, DUMP=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placement_dump.tcl")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            env=env, cwd=work, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit(f"ERROR could not read {database}: {result.stderr[-500:]}")
    summary = [line for line in result.stdout.splitlines() if line.startswith("Instances")]
    if not summary:
        sys.exit(f"ERROR no summary from {database}")
    rows = {}
    with open(out) as handle:
        for line in handle:
            name, *rest = line.split()
            rows[name] = rest
    return rows, summary[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--stages", nargs="*", default=STAGES)
    parser.add_argument("--work", default="build/compare")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    differ = 0
    print(f"{'stage':<16} {'result':<10} detail")
    for stage in args.stages:
        paths = [os.path.abspath(os.path.join(folder, stage)) for folder in (args.first, args.second)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print(f"{stage:<16} {'missing':<10} {' '.join(missing)}")
            differ += 1
            continue
        if digest(paths[0]) == digest(paths[1]):
            print(f"{stage:<16} {'identical':<10}")
            continue
        differ += 1
        if not stage.endswith(".odb"):
            print(f"{stage:<16} {'differ':<10}")
            continue
        first, first_summary = dump(paths[0], os.path.join(args.work, "first.txt"), args.work)
        second, second_summary = dump(paths[1], os.path.join(args.work, "second.txt"), args.work)
        only = len(set(first) ^ set(second))
        changed = {"master": 0, "place": 0, "orient": 0}
        for name in set(first) & set(second):
            a, b = first[name], second[name]
            changed["master"] += a[0] != b[0]
            changed["place"] += a[1:3] != b[1:3]
            changed["orient"] += a[3] != b[3]
        print(f"{stage:<16} {'differ':<10} instances in one only {only}, other master {changed['master']}, "
              f"moved {changed['place']}, other orientation {changed['orient']}")
        print(f"{'':<16} {'':<10} first:  {first_summary}")
        print(f"{'':<16} {'':<10} second: {second_summary}")
    print(f"{differ} of {len(args.stages)} stages differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
