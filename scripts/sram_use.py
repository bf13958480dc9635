#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
              "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")
RINGS = ("u_qbuf0", "u_qbuf1", "u_qbuf2", "u_qbuf3")
BANKS = ("u_state_a", "u_state_b", "u_predicts")


def fail(message):
    print(f"FAIL sram-use: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def simulate(args, work):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v"]
    models += [kit / f"sg13g2_sram/verilog/{name}.v" for name in KIT_MODELS]
    for path in models:
        if not path.is_file():
            fail(f"missing kit model {path}")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    # The unit benches' waiver file lets the kit's inout pad pin meet the
    # input of rsr_pad_in.
    packages = [str(path) for path in sorted((ROOT / "rtl").glob("*.sv")) if re.search(r"^package", path.read_text(), re.M)]
    modules = [str(path) for path in sorted((ROOT / "rtl").glob("*.sv")) if str(path) not in packages]
    benches = [str(path) for path in sorted((ROOT / "tb").glob("*.sv"))]
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", str(work / "obj"),
               "--top-module", "rsr_tb", "-o", "bench", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-I" + str(ROOT / "tb"), str(ROOT / "tests/unit/infra/lint.vlt"), str(ROOT / "scripts/sram_use_monitor.sv"), *packages, *modules, *benches]
    command += [argument for model in models for argument in ("-v", str(model))]
    started = time.time()
    run(command, work / "build.log", env=dict(os.environ, MAKEFLAGS=f"-j{args.threads}"))
    print(f"build: {time.time() - started:.0f} s")
    started = time.time()
    log = work / "run.log"
    run([str(work / "obj/bench"), "+verilator+seed+1", "+test=workload", "+period_ns=10",
         f"+use_from_ns={args.from_ns}", f"+use_to_ns={args.to_ns}"], log, cwd=ROOT)
    text = log.read_text()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload did not pass on the RTL, see {log}")
    print(f"run: {time.time() - started:.0f} s")
    return text


def read_ports(path):
    ports = {}
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[0].split("\t") != ["port", "cycles", "enabled", "written", "read"]:
        fail(f"{path} is missing or does not start with the port header of scripts/workload_activity.py")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: cannot read '{line}'")
        ports[fields[0]] = [int(value) for value in fields[1:]]
    return ports


def window(args):
    """The window comes from the command line or from sign-off's figures."""
    if args.report:
        try:
            figures = json.loads(Path(args.report).read_text())["figures"]
            args.from_ns = float(figures["bench_window_start_ns"])
            args.to_ns = float(figures["bench_window_end_ns"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the workload window from {args.report}: {error}")
    if args.from_ns is None or args.to_ns is None or args.to_ns <= args.from_ns:
        fail("give the window with --from-ns and --to-ns, or --report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--ports", required=True, help="ports.tsv of the netlist run of scripts/workload_activity.py")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--report", help="sign-off's report.json, for the window of its power run")
    parser.add_argument("--table", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.threads > 4:
        fail("at most 4 threads")
    window(args)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = read_ports(args.ports)
    text = simulate(args, work)

    # RTL COUNTS
    rtl = {}
    for scope, fields in re.findall(r"^SRAMUSE (\S+) (.*)$", text, re.M):
        scope = scope.removeprefix("rsr_tb.dut.").removesuffix(".sram_use")
        pairs = fields.split()
        if pairs[0] == "source":
            rtl[f"{scope}.source{pairs[1]}"] = {pairs[2]: int(pairs[3])}
        else:
            rtl[scope] = {key: int(value) for key, value in zip(pairs[::2], pairs[1::2])}
    framer = "u_core.u_framer"
    tracker = "u_core.u_tracker"
    needed = [f"u_core.{ring}" for ring in RINGS + ("u_tone_rec",)] + [f"{tracker}.{bank}" for bank in BANKS]
    needed += [f"{framer}.source{s}" for s in range(5)] + [tracker]
    missing = [scope for scope in needed if scope not in rtl]
    if missing:
        fail(f"no monitor figures from {missing}")

    # PORT ROWS
    # Each row: port, clock, cycles, enabled on the netlist, enabled in the
    # RTL, used in the RTL, and what counts as used.
    rows = []
    problems = []
    for number, ring in enumerate(RINGS + ("u_tone_rec",)):
        scope = f"u_core.{ring}"
        write = netlist.get(f"{scope}.u_macro/a")
        read = netlist.get(f"{scope}.u_macro/b")
        if write is None or read is None:
            fail(f"no netlist figures for {scope}")
        source = 4 if ring == "u_tone_rec" else number
        rows.append((f"{ring} A write", "smp_clk", write[0], write[1], rtl[scope]["write_enabled"],
                     rtl[scope]["write_used"], "word read by the framer before it is written again"))
        rows.append((f"{ring} B read", "out_clk", read[0], read[1], rtl[scope]["read_enabled"],
                     rtl[f"{framer}.source{source}"]["read_used"], "word reaches the recorder bus word"))
    for bank in BANKS:
        scope = f"{tracker}.{bank}"
        port = netlist.get(f"{scope}.u_macro/a")
        if port is None:
            fail(f"no netlist figures for {scope}")
        counts = rtl[scope]
        if counts["enabled"] != counts["write_enabled"] + counts["read_enabled"]:
            problems.append(f"{scope}: {counts['enabled']} enabled cycles are not its writes and reads")
        if bank == "u_predicts":
            read_used = rtl[tracker]["predicts_read_used"] + rtl[tracker]["predicts_bus_read_used"]
            meaning = "read enters the update or answers the bus, write is read before the next"
        else:
            read_used = rtl[tracker]["state_read_used"]
            meaning = "read enters the update past a first sample, write is read before the next"
        rows.append((f"{bank} A", "smp_clk", port[0], port[1], counts["enabled"], read_used + counts["write_used"],
                     meaning))
        rows.append((f"{bank} A write", "smp_clk", port[0], port[2], counts["write_enabled"], counts["write_used"], ""))
        rows.append((f"{bank} A read", "smp_clk", port[0], port[3], counts["read_enabled"], read_used, ""))
    for port, clock, cycles, enabled, rtl_enabled, used, _ in rows:
        if enabled != rtl_enabled:
            problems.append(f"{port}: {enabled} enabled cycles on the netlist and {rtl_enabled} in the RTL")
        if used > rtl_enabled:
            problems.append(f"{port}: {used} used accesses of {rtl_enabled}")
    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        fail(f"{len(problems)} problems")

    with open(args.table, "w") as out:
        print(f"Generated by scripts/sram_use.py from ports.tsv of the netlist run and an RTL run with"
              f" scripts/sram_use_monitor.sv ({args.from_ns} to {args.to_ns} ns).", file=out)
        print("", file=out)
        print("Enabled: share of the port clock's cycles with the macro enable high, on the netlist (the RTL"
              " run gives the same counts).", file=out)
        print("Used: share with an access whose data is used, from the RTL run.", file=out)
        print("", file=out)
        print(f"{'port':<22} {'clock':<8} {'cycles':>6} {'enabled %':>9} {'used %':>7}  used when", file=out)
        for port, clock, cycles, enabled, _, used, meaning in rows:
            print(f"{port:<22} {clock:<8} {cycles:>6} {100 * enabled / cycles:>9.2f} {100 * used / cycles:>7.2f}"
                  f"  {meaning}".rstrip(), file=out)
    print(f"PASS sram-use: {len(rows)} port rows, netlist and RTL enable counts agree")


if __name__ == "__main__":
    main()
