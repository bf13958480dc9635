#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.01

# UNITS
# Each core instance of rtl/rsr_core.sv belongs to one unit. The ring
# buffers count with the quasar recorder that fills them and the record
# buffer with the tracker that fills it.
UNIT_OF_INSTANCE = {
    "u_capture": "capture",
    "u_timebase": "capture",
    "u_pfb": "filter bank",
    "u_fft": "FFT",
    "u_tracker": "tracker",
    "u_tone_rec": "tracker",
    "u_quasar": "quasar recorder",
    "u_qbuf0": "quasar recorder",
    "u_qbuf1": "quasar recorder",
    "u_qbuf2": "quasar recorder",
    "u_qbuf3": "quasar recorder",
    "u_framer": "framer",
    "u_recorder_if": "recorder interface",
    "u_regs": "registers",
    "u_spi": "SPI",
    "u_clocks": "clocks and resets",
}
UNITS = ["capture", "filter bank", "FFT", "tracker", "quasar recorder", "framer", "recorder interface",
         "registers", "SPI", "clocks and resets", "pads", "clock tree", "spare cells"]
CLASSES = ["logic", "flop", "latch", "clock gate", "clock tree", "leaf lift", "hold", "tie", "revision", "spare",
           "diode", "spare diode", "sram", "pad", "filler"]


def fail(message):
    print(f"FAIL power-breakdown: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


# CORE NETS TO UNITS
def output_ports(module):
    text = read_text(ROOT / "rtl" / f"{module}.sv")
    header = text[: text.index(");")]
    return set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header))


def core_drivers():
    """Unit of each core-level net, from the instance whose output drives it.

    Synthesis names a register that drives a port after the net it drives
    one level up, so u_fft's output register ch_i comes out as u_core.ch_i.
    """
    text = read_text(ROOT / "rtl/rsr_core.sv")
    drivers = {}
    for module, instance, body in re.findall(r"\n\s*(rsr_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);", text, re.S):
        if instance not in UNIT_OF_INSTANCE:
            fail(f"rtl/rsr_core.sv instance {instance} has no unit")
        outputs = output_ports(module)
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)", body):
            if port in outputs:
                drivers[net] = UNIT_OF_INSTANCE[instance]
    if not drivers:
        fail("no core instance outputs read from rtl/rsr_core.sv")
    return drivers


def unit_by_name(name, drivers):
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"(u_pad_|g_pad_\w+\[\d+\]\.u_pad\.u_io|bond_|IO_FILL_|IO_CORNER|corner)", name):
        return "pads"
    match = re.match(r"u_core\.(u_\w+)\.", name)
    if match and match.group(1) in UNIT_OF_INSTANCE:
        return UNIT_OF_INSTANCE[match.group(1)]
    match = re.match(r"u_core\.(\w+?)(\[\d+\])?_reg$", name)
    if match and match.group(1) in drivers:
        return drivers[match.group(1)]
    # Top-level registers named after the core output or pad input they feed.
    if name == "core_spi_miso_reg":
        return "SPI"
    if name in ("core_rec_clk_reg", "core_rec_frame_reg") or re.match(r"g_pad_e_rec_data\[\d\]\.u_pad\.c2p_reg$", name):
        return "recorder interface"
    return None


# INPUTS
def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with sign-off's instance header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: {fields[0]} parts do not add up to its total")
        rows[fields[0].replace("\\", "")] = (fields[1], *values)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_classes(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:4] != ["instance", "master", "class", "clock_net"]:
        fail(f"{path} does not start with the listing header of scripts/instance_classes.tcl")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: cannot read '{line[:120]}'")
        pins = []
        for entry in fields[4].split():
            pin, direction, net = entry.split(":", 2)
            pins.append((pin, direction, net.replace("\\", "")))
        rows[fields[0].replace("\\", "")] = (fields[1], fields[2], pins)
    return rows


# UNIT OF UNNAMED CELLS
def spread_units(units, classes):
    """Cells with no unit in their name take the unit that most of their loads
    have, round after round from the named registers back, and then, for
    cells whose loads have none, the unit that most of their drivers have.
    The dummy loads of the clock tree drive nothing and so join the tree."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (_, _, pins) in classes.items():
        for _, direction, net in pins:
            (drivers if direction == "out" else loads)[net].append(name)
    fanout = {name: [load for _, direction, net in pins if direction == "out" for load in loads[net] if load != name]
              for name, (_, _, pins) in classes.items()}
    fanin = {name: [driver for _, direction, net in pins if direction == "in" for driver in drivers[net]
                    if driver != name] for name, (_, _, pins) in classes.items()}
    for neighbours, skip in ((fanout, (None, "clock tree")), (fanin, (None,))):
        while True:
            found = {}
            for name, unit in units.items():
                if unit is not None:
                    continue
                votes = Counter(units[other] for other in neighbours[name] if units.get(other) not in skip)
                if votes:
                    found[name] = sorted(votes.items(), key=lambda item: (-item[1], UNITS.index(item[0])))[0][0]
            if not found:
                break
            units.update(found)


def class_of(name, entry):
    master, kind, _ = entry
    if kind == "clock tree" and name.startswith("eco_leaf_delay"):
        return "leaf lift"
    if kind not in CLASSES:
        fail(f"{name} ({master}) has the class '{kind}', which the table does not know")
    return kind


# TABLES
def table(rows, total_mw, label, width):
    lines = [f"{label:<{width}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>7}"]
    for key, (count, internal, switching, leakage) in rows:
        total = internal + switching + leakage
        lines.append(f"{key:<{width}} {count:>7} {1e3 * internal:>9.3f} {1e3 * switching:>9.3f} {1e3 * leakage:>8.4f}"
                     f" {1e3 * total:>9.3f} {100 * 1e3 * total / total_mw:>6.2f}%")
    count = sum(row[0] for _, row in rows)
    sums = [sum(row[i] for _, row in rows) for i in (1, 2, 3)]
    lines.append(f"{'all':<{width}} {count:>7} {1e3 * sums[0]:>9.3f} {1e3 * sums[1]:>9.3f} {1e3 * sums[2]:>8.4f}"
                 f" {1e3 * sum(sums):>9.3f} {100 * 1e3 * sum(sums) / total_mw:>6.2f}%")
    return lines, 1e3 * sum(sums)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--classes", required=True, help="listing of scripts/instance_classes.tcl")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--largest", type=int, default=20)
    parser.add_argument("--listing", help="file for the unit and class of every instance")
    args = parser.parse_args()

    try:
        report = json.loads(read_text(args.report))
        figures = report["checks"]["power"]["figures"]
        signoff = {key: float(figures[key]["value"]) for key in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {args.report}: {error}")
    power = read_power(args.power)
    classes = read_classes(args.classes)

    # JOIN
    missing = sorted(set(power) - set(classes))
    extra = sorted(set(classes) - set(power))
    if missing or extra:
        fail(f"{len(missing)} instances have power and no class ({missing[:3]}),"
             f" {len(extra)} have a class and no power ({extra[:3]})")
    for name, (cell, *_) in power.items():
        if classes[name][0] != cell:
            fail(f"{name} is {cell} in the power table and {classes[name][0]} in the database")

    # UNITS
    drivers = core_drivers()
    units = {}
    for name, entry in classes.items():
        units[name] = "clock tree" if entry[1] == "clock tree" else unit_by_name(name, drivers)
    named = sum(1 for name, unit in units.items() if unit not in (None, "clock tree"))
    tree = sum(1 for unit in units.values() if unit == "clock tree")
    spread_units(units, classes)
    joined_tree = sum(1 for unit in units.values() if unit == "clock tree") - tree
    fillers = sum(1 for entry in classes.values() if entry[1] == "filler")
    spread = sum(1 for unit in units.values() if unit not in (None, "clock tree")) - named
    lost = sorted((name for name, unit in units.items() if unit is None and classes[name][1] != "filler"),
                  key=lambda name: -power[name][4])
    for name, entry in classes.items():
        if units[name] is None and entry[1] == "filler":
            units[name] = "filler"
    if lost:
        fail(f"{len(lost)} instances map to no unit, {lost[0]} ({power[lost[0]][0]},"
             f" {1e3 * power[lost[0]][4]:.4f} mW) first")

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = class_of(name, classes[name])
        key = f"sram {name.removesuffix('.u_macro')}" if kind == "sram" else kind
        for rows, entry in ((by_unit, units[name]), (by_class, key)):
            rows[entry][0] += 1
            rows[entry][1] += internal
            rows[entry][2] += switching
            rows[entry][3] += leakage

    # CHECKS
    total_mw = signoff["power_mw"]
    failures = []
    unit_rows = [(unit, by_unit[unit]) for unit in UNITS + ["filler"] if unit in by_unit]
    if set(by_unit) - set(UNITS) - {"filler"}:
        failures.append(f"units outside the list: {sorted(set(by_unit) - set(UNITS))}")
    sram_keys = sorted(key for key in by_class if key.startswith("sram "))
    class_rows = [(key, by_class[key]) for key in CLASSES[: CLASSES.index("sram")] if key in by_class]
    class_rows += [(key, by_class[key]) for key in sram_keys]
    class_rows += [(key, by_class[key]) for key in ("pad", "filler") if key in by_class]
    unit_lines, unit_sum = table(unit_rows, total_mw, "unit", 20)
    class_lines, class_sum = table(class_rows, total_mw, "class", 30)
    parts = {"internal_power_mw": 1, "switching_power_mw": 2, "leakage_power_mw": 3}
    for label, value in (("unit", unit_sum), ("class", class_sum)):
        if abs(value - total_mw) > TOLERANCE_MW:
            failures.append(f"the {label} table adds up to {value:.3f} mW, sign-off gives {total_mw:.3f} mW")
    for key, index in parts.items():
        value = 1e3 * sum(row[index] for _, row in class_rows)
        if abs(value - signoff[key]) > TOLERANCE_MW:
            failures.append(f"{key} adds up to {value:.3f} mW, sign-off gives {signoff[key]:.3f} mW")
    # Antenna diodes come out up to some tens of pW below zero from the
    # negative internal power of their Liberty tables, so only a total under
    # -1 nW counts.
    for name, (_, *values) in power.items():
        if values[3] < -1e-9:
            failures.append(f"{name} has a negative total power")
            break
    for name in power:
        if classes[name][1] == "filler" and power[name][4] > 0:
            failures.append(f"filler {name} has power")
            break
    if failures:
        for failure in failures:
            print(f"ERROR {failure}")
        fail(f"{len(failures)} problems")

    # OUTPUT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"{Path(args.power).name}, {Path(args.report).name} and the database's instance classes"
    names = {
        "power_mw": "total", "internal_power_mw": "internal", "switching_power_mw": "switching",
        "leakage_power_mw": "leakage", "clock_power_mw": "clock", "sequential_power_mw": "sequential",
        "combinational_power_mw": "combinational", "macro_power_mw": "macro", "pad_power_mw": "pad"}
    lines = [f"Generated by scripts/power_breakdown.py from {Path(args.report).name} (checks.power.figures).", ""]
    lines.append(f"{'figure':<16} {'mW':>8} {'share':>7}")
    for key, label in names.items():
        lines.append(f"{label:<16} {signoff[key]:>8.3f} {100 * signoff[key] / total_mw:>6.2f}%")
    split = sum(signoff[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                         "macro_power_mw", "pad_power_mw"))
    lines.append(f"{'the five groups':<16} {split:>8.3f} {100 * split / total_mw:>6.2f}%")
    (out / "signoff_figures.txt").write_text("\n".join(lines) + "\n")

    header = [f"Generated by scripts/power_breakdown.py from {source}.", "",
              f"{named} instances take their unit from their name and {spread} from their loads or drivers.",
              f"The {tree} clock tree cells stand apart as the clock tree, with {joined_tree} cells that drive nothing"
              " and hang on it alone", "(its dummy loads and some antenna diodes).",
              f"The {fillers} fillers and decoupling cells carry no power.", ""]
    (out / "power_by_unit.txt").write_text("\n".join(header + unit_lines) + "\n")
    header = [f"Generated by scripts/power_breakdown.py from {source}.", "",
              "Classes of scripts/area_by_class.tcl. Leaf lift: the ECO's eco_leaf_delay* tree cells, out of the"
              " clock tree line.", "Pad: pad-ring cells, bond pads and corners. Filler: core fillers and"
              " decoupling cells.", ""]
    (out / "power_by_class.txt").write_text("\n".join(header + class_lines) + "\n")

    largest = sorted(power.items(), key=lambda item: -item[1][4])[: args.largest]
    lines = [f"Generated by scripts/power_breakdown.py from {source}.", "",
             f"{'instance':<52} {'cell':<32} {'class':<11} {'unit':<18} {'total mW':>9} {'share':>7}"]
    for name, (cell, _, _, _, total) in largest:
        lines.append(f"{name:<52} {cell:<32} {class_of(name, classes[name]):<11} {units[name]:<18}"
                     f" {1e3 * total:>9.3f} {100 * 1e3 * total / total_mw:>6.2f}%")
    lines.append(f"{'the ' + str(args.largest) + ' together':<52} {'':<32} {'':<11} {'':<18}"
                 f" {1e3 * sum(row[4] for _, row in largest):>9.3f}"
                 f" {100 * 1e3 * sum(row[4] for _, row in largest) / total_mw:>6.2f}%")
    (out / "largest_instances.txt").write_text("\n".join(lines) + "\n")

    if args.listing:
        with open(args.listing, "w") as listing:
            print("instance\tcell\tclass\tunit\ttotal_w", file=listing)
            for name, (cell, _, _, _, total) in power.items():
                print(f"{name}\t{cell}\t{class_of(name, classes[name])}\t{units[name]}\t{total}", file=listing)
    print(f"PASS power-breakdown: {len(power)} instances, units add up to {unit_sum:.3f} mW and classes to"
          f" {class_sum:.3f} mW against sign-off's {total_mw:.3f} mW (within {TOLERANCE_MW} mW)")


if __name__ == "__main__":
    main()
