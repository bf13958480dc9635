#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4
PATTERN_BITS = 136   # shift cycles beyond the longest chain


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def expected_lengths(listing):
    """Shift delay of each chain in cycles, from the stitch listing.

    scan_in changes at a quarter period and scan_out is read at seven
    eighths. A rising-edge flop takes a bit at the next whole cycle and a
    falling-edge flop at the next half cycle. Lockup latches add no delay.
    """
    flops = {k: [] for k in range(CHAINS)}
    for number, line in enumerate(Path(listing).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ("rise", "fall", "lockup") or not fields[0].isdigit():
            fail(f"{listing}:{number}: cannot read '{line}'")
        chain = int(fields[0])
        if chain not in flops:
            fail(f"{listing}:{number}: chain {chain} out of range")
        if fields[1] != "lockup":
            flops[chain].append(fields[1])
    lengths = {}
    for chain, edges in flops.items():
        if not edges:
            fail(f"{listing} lists no flop on chain {chain}")
        time = 0.25
        for edge in edges:
            time = math.floor(time) + 1 if edge == "rise" else math.floor(time - 0.5) + 1.5
        lengths[chain] = (len(edges), math.ceil(time - 0.875))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="placed database with stitched chains")
    source.add_argument("--netlist", help="Verilog netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain listing written by the stitch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="donegal_rsr")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--grown", type=int, action="append", default=[],
                        help="chain that a metal revision lengthens by one rising-edge flop over the listing")
    parser.add_argument("--capture", help="FLOP:CHAIN, a flop whose captured value must shift out of that chain")
    args = parser.parse_args()
    capture = None
    if args.capture:
        match = re.fullmatch(r"(\w+):(\d+)", args.capture)
        if not match:
            fail(f"--capture takes FLOP:CHAIN, not {args.capture}")
        capture = (match[1], int(match[2]))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not Path(args.chains).is_file():
        fail(f"no chain listing {args.chains}")

    # NETLIST
    if args.db:
        if not Path(args.db).is_file():
            fail(f"no database {args.db}")
        if shutil.which("openroad") is None:
            fail("openroad not found")
        netlist = work / "netlist.v"
        environment = dict(os.environ, SCAN_DB=args.db, SCAN_NETLIST=str(netlist))
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/scan_shift_check.tcl")],
            work / "netlist.log", env=environment)
    else:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"no netlist {netlist}")

    # CELL MODELS
    # Functions come from the slow Liberty views. A cell without one, such as
    # the clock gate, is skipped, and the clock gate's model is our own. The
    # SRAMs are empty shells, because shifting never reads them.
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                 kit / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    macros = [kit / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in
              ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
               "RM_IHPSG13_2P_1024x32_c2_bm_bist")]
    for library in libraries + macros:
        if not library.is_file():
            fail(f"missing kit view {library}")
    cells = work / "cells.v"
    shells = work / "macros.v"
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"read_liberty -lib {library}" for library in macros]
    script += [f"write_verilog -noattr {cells}", f"write_verilog -noattr -blackboxes {shells}"]
    run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log")

    # BUILD
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", str(build),
               "--top-module", "scan_shift_tb", f"-DDESIGN_TOP={args.top}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               *([f"-DCAPTURE_FLOP=dut.{capture[0]}.Q"] if capture else []),
               str(cells), str(shells), str(ROOT / "tests/own/sg13g2_slgcp_1.sv"), str(netlist),
               str(ROOT / "tests/own/scan_shift_tb.sv")]
    run(command, work / "build.log")

    # FLOP COUNT
    # A scan flop left out of the listing would shift nowhere and pass.
    # Spare cells are left out by name, and every other flop must be a scan
    # flop.
    lengths = expected_lengths(args.chains)
    for chain in args.grown:
        if chain not in lengths:
            fail(f"--grown names chain {chain}, which the listing does not have")
        flops, delay = lengths[chain]
        lengths[chain] = (flops, delay + 1)
        print(f"chain {chain} must shift one cycle longer than its listing, {delay + 1} cycles")
    listed = sum(flops for flops, _ in lengths.values())
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M)
    spares = [(master, name) for master, name in cells if name.lstrip("\\").startswith("spare_")]
    functional = [(master, name) for master, name in cells if not name.lstrip("\\").startswith("spare_")]
    in_netlist = sum(1 for master, _ in functional if master.startswith("sg13g2_sdf"))
    plain = [name for master, name in functional if master.startswith("sg13g2_df")]
    spare_flops = sum(1 for master, _ in spares if master.startswith(("sg13g2_df", "sg13g2_sdf")))
    print(f"spare cells left out by name: {len(spares)}, {spare_flops} of them flops")
    print(f"scan flops: {in_netlist} in the netlist, {listed} in the listing")

    # SHIFT
    cycles = max(delay for _, delay in lengths.values()) + PATTERN_BITS
    log = work / "shift.log"
    with open(log, "w") as out:
        result = subprocess.run([str(build / "Vscan_shift_tb"), f"+cycles={cycles}",
                                 *([f"+capture_chain={capture[1]}"] if capture else [])],
                                stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    seen = {int(k): int(d) for k, d in re.findall(r"^chain (\d+) length (\d+)$", text, re.M)}
    for line in text.splitlines():
        if line.startswith("ERROR"):
            print(line)

    # COMPARE
    failures = 0 if result.returncode == 0 and re.search(r"^PASS", text, re.M) else 1
    if in_netlist != listed:
        print(f"ERROR the netlist has {in_netlist} scan flops and the listing {listed}")
        failures += 1
    if plain:
        print(f"ERROR {len(plain)} flops outside the spares are not scan flops, {plain[0]} first")
        failures += 1
    print(f"{'chain':>5} {'flops':>6} {'listed':>7} {'shifted':>8}")
    for chain, (flops, delay) in sorted(lengths.items()):
        shifted = seen.get(chain)
        print(f"{chain:>5} {flops:>6} {delay:>7} {shifted if shifted is not None else 'none':>8}")
        if shifted is None:
            print(f"ERROR chain {chain} does not shift the pattern")
            failures += 1
        elif shifted != delay:
            print(f"ERROR chain {chain} shifts over {shifted} cycles, the listing gives {delay}")
            failures += 1
    if capture:
        reads = re.findall(r"^capture chain \d+: .*$", text, re.M)
        print(reads[0] if reads else f"ERROR no capture of {capture[0]} was read out")
        failures += 0 if reads else 1
    if failures:
        fail(f"{failures} problems in {cycles} shift cycles, see {log}")
    print(f"PASS scan-shift: {CHAINS} chains of {args.top} shift the pattern over their listed lengths in {cycles} cycles")


if __name__ == "__main__":
    main()
