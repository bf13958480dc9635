#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "dropped"

RTL = ["rsr_clock_gate.sv", "rsr_quasar_requant.sv", "rsr_quasar_writer.sv"]
CELLS = ROOT / "tests" / "unit" / "tracker" / "sg13g2_slgcp_1.sv"


def build(rtl, folder):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl / name) for name in RTL] + [str(CELLS), str(HERE / "dropped_tb.sv")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-O2", "-j", "4", "--top-module", "dropped_tb", "--Mdir", str(folder),
               "-o", "dropped_tb"] + sources
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        raise SystemExit("DROPPED FAIL: verilator not found")
    if result.returncode:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit("DROPPED FAIL: build failed")
    return folder / "dropped_tb"


def start(binary, plusargs):
    return subprocess.Popen([str(binary)] + plusargs, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)


def result(process):
    try:
        output, _ = process.communicate(timeout=120)
    except subprocess.TimeoutExpired:
        process.kill()
        return False, ["simulation timed out after 120 s"]
    words = [line for line in output.splitlines() if line and not line.startswith("-")]
    return process.returncode == 0 and bool(words) and words[-1] == "PASS", words


def main():
    parser = argparse.ArgumentParser(description="Run a quasar writer until its drop count saturates.")
    parser.add_argument("--rtl", help="take the RTL from this folder instead of rtl/, building in a folder of its own")
    arguments = parser.parse_args()
    rtl = ROOT / "rtl"
    folder = BUILD / "obj"
    if arguments.rtl:
        rtl = pathlib.Path(arguments.rtl).resolve()
        folder = BUILD / "obj_other"
    began = time.monotonic()
    binary = build(rtl, folder)

    # The checker self test runs beside the real run. A bench that expects
    # drop to stop with the count must fail.
    runs = [start(binary, []), start(binary, ["+wrong_expectation"])]
    passed, words = result(runs[0])
    blind, wrong = result(runs[1])
    for line in words:
        print(line)
    if blind:
        print("DROPPED FAIL: the bench passed with drop expected to stop at saturation")
        passed = False
    else:
        print("wrong expectation: %s" % next((line for line in wrong if line.startswith("ERROR")), "no PASS"))

    print("DROPPED %s in %.1f s" % ("PASS" if passed else "FAIL", time.monotonic() - began))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
