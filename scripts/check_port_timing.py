#!/usr/bin/python3
import argparse
import bisect
import re
import sys
from pathlib import Path

# Port groups by name, the first match counts; every port must fall in one.
GROUPS = [
    ("resets", r"^(rst_n|reg_rst_n)$"),
    ("spec_*", r"^spec_"),
    ("cap_*", r"^cap_"),
    ("res_*", r"^res_"),
    ("reg_*", r"^reg_"),
    ("speed_*", r"^speed_"),
    ("scan_*", r"^scan_"),
    ("test_mode", r"^test_mode$"),
]


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"Liberty: cannot read from '{text[position:position + 40]}'")
            return
        position = match.end()
        comment, string, mark, continuation, word = match.groups()
        if comment or continuation:
            continue
        yield string[1:-1] if string is not None else mark if mark is not None else word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError("Liberty: unexpected end of file")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"Liberty: expected '{expected}', found '{token}' (token {position})")
        return token

    def statement(parent):
        name = take()
        mark = take()
        if mark == ":":
            value = take()
            while stream[position] != ";":
                value += " " + take()
            take(";")
            parent.attributes[name] = value
            return
        if mark != "(":
            raise CheckError(f"Liberty: '{name}' followed by '{mark}'")
        arguments = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token)
        take(")")
        if position < len(stream) and stream[position] == "{":
            take("{")
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            take("}")
            parent.children.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                take(";")
            parent.attributes.setdefault(name, []).append(arguments)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"Liberty: {len(libraries)} library groups")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def table(group):
    values = group.attributes.get("values")
    if not values:
        raise CheckError(f"Liberty: {group.kind} without values")
    data = numbers(values[0])
    index = group.attributes.get("index_1")
    if index is None:
        if len(data) != 1:
            raise CheckError(f"Liberty: {group.kind} has {len(data)} values and no index")
        return [0.0], data
    axis = numbers(index[0])
    if len(values) != 1 or len(axis) != len(data):
        raise CheckError(f"Liberty: {group.kind} is not a one-dimensional table")
    return axis, data


def interpolate(axis, data, point):
    if len(axis) == 1:
        return data[0]
    index = min(max(bisect.bisect_left(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return data[index] + (data[index + 1] - data[index]) * (point - low) / (high - low)


def model_figures(path, loads):
    library = parse_liberty(Path(path).read_text())
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    figures = {}
    for pin in pins:
        name = pin.arguments[0]
        entry = {"direction": pin.attributes.get("direction"), "clocks": set()}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                values = [table(group)[1][0] for group in timing.children
                          if group.kind in ("rise_constraint", "fall_constraint")]
                if not values:
                    raise CheckError(f"{path}: {name} {kind} has no constraint")
                figure = "setup" if kind == "setup_rising" else "hold"
                entry[figure] = max(values + ([entry[figure]] if figure in entry else []))
                entry["clocks"].add(related)
            elif kind == "rising_edge":
                if name not in loads:
                    raise CheckError(f"{name}: no set_load in the SDC")
                # The model keeps the block's own port wire as the output
                # pin's capacitance, which OpenSTA adds to the load.
                load = loads[name] + float(pin.attributes.get("capacitance", 0.0))
                for group in timing.children:
                    if group.kind in ("cell_rise", "cell_fall"):
                        edge = group.kind[5:]
                        value = interpolate(*table(group), load)
                        entry[edge] = max(value, entry.get(edge, value))
                if "rise" not in entry or "fall" not in entry:
                    raise CheckError(f"{path}: {name} rising_edge lacks cell_rise or cell_fall")
                entry["clocks"].add(related)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                entry["direction"] = "clock"
                for group in timing.children:
                    if group.kind in ("cell_rise", "cell_fall"):
                        entry[f"{group.kind[5:]} {'late' if kind.startswith('max') else 'early'}"] = table(group)[1][0]
            else:
                raise CheckError(f"{path}: {name} has a {kind} arc, which this check does not judge")
        figures[name] = entry
    return figures


# FLAT FIGURES AND LOADS
def flat_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 9 or words[1] not in ("input", "output", "clock"):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        try:
            values = [None if word == "-" else float(word) for word in words[3:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        clocks = set() if words[2] == "-" else set(words[2].split(","))
        figures[words[0]] = dict(zip(("setup", "hold", "rise late", "rise early", "fall late", "fall early"), values),
                                 direction=words[1], clocks=clocks)
    if not figures:
        raise CheckError(f"{path}: no ports")
    return figures


def sdc_loads(path):
    loads = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{([^}]+)\}\]", line)
        if match:
            for port in match[2].split():
                loads[port] = float(match[1])
    return loads


def group_of(port):
    found = [name for name, pattern in GROUPS if re.search(pattern, port)]
    return found[0] if found else None


# COMPARISON
def compare(model, flat, tolerance):
    faults = []
    rows = {}
    insertion = []
    largest = [0.0, "none"]

    def shown(value):
        return "-" if value is None else f"{value:.3f}"

    def judge(port, what, flat_value, model_value, bound=None):
        if flat_value is None and model_value is None:
            return
        if model_value is None:
            faults.append(f"{port}: no {what} in the model, flat {flat_value:.3f} ns")
            return
        if flat_value is None:
            faults.append(f"{port}: {what} {model_value:.3f} ns in the model, no such path in the flat netlist")
            return
        difference = model_value - flat_value
        if bound is None and abs(difference) > abs(largest[0]):
            largest[:] = [difference, f"{port} {what}"]
        if (bound == "below" and difference > tolerance) or (bound is None and abs(difference) > tolerance):
            faults.append(f"{port}: {what} {model_value:.3f} ns in the model, {flat_value:.3f} ns flat "
                          f"({1000 * difference:+.0f} ps)")

    for port in sorted(set(model) | set(flat)):
        if port not in flat:
            if any(key in model[port] for key in ("setup", "hold", "rise", "fall", "rise late")):
                faults.append(f"{port}: timed in the model, not in the flat figures")
            continue
        if port not in model:
            faults.append(f"{port}: not in the model")
            continue
        group = "clock" if flat[port]["direction"] == "clock" else group_of(port)
        if group is None:
            faults.append(f"{port}: in no port group")
            continue
        ours, theirs = flat[port], model[port]
        if ours["direction"] == "clock":
            ours["clocks"] = set()
        if theirs["clocks"] != ours["clocks"]:
            faults.append(f"{port}: timed against {', '.join(sorted(theirs['clocks'])) or 'no clock'} in the model, "
                          f"against {', '.join(sorted(ours['clocks'])) or 'no clock'} in the flat netlist")
        if ours["direction"] == "clock":
            for edge in ("rise", "fall"):
                for side, words in (("late", "latest"), ("early", "earliest")):
                    key = f"{edge} {side}"
                    judge(port, f"{words} clock {edge} at the registers", ours[key], theirs.get(key))
            insertion.append(f"{port:<10} {'clock':<6} " + "   ".join(
                f"{edge} {shown(ours[edge + ' early'])} to {shown(ours[edge + ' late'])} flat, "
                f"{shown(theirs.get(edge + ' early'))} to {shown(theirs.get(edge + ' late'))} model"
                for edge in ("rise", "fall")))
            continue
        row = rows.setdefault((group, ours["direction"]), {"ports": 0})
        row["ports"] += 1
        if ours["direction"] == "input":
            judge(port, "setup", ours["setup"], theirs.get("setup"))
            judge(port, "hold", ours["hold"], theirs.get("hold"))
            pairs = (("setup", ours["setup"], theirs.get("setup")), ("hold", ours["hold"], theirs.get("hold")))
        else:
            pairs = []
            for edge in ("rise", "fall"):
                judge(port, f"clock-to-{edge} (longest path)", ours[f"{edge} late"], theirs.get(edge))
                # One delay an edge in the model serves setup and hold at the
                # chip, so it must not exceed the shortest path either.
                judge(port, f"clock-to-{edge} (shortest path)", ours[f"{edge} early"], theirs.get(edge), bound="below")
                pairs += [(f"{edge} late", ours[f"{edge} late"], theirs.get(edge)),
                          (f"{edge} early", ours[f"{edge} early"], theirs.get(edge))]
        for figure, flat_value, model_value in pairs:
            if flat_value is not None:
                row[f"flat {figure}"] = max(row.get(f"flat {figure}", flat_value), flat_value)
            key = f"model {figure.split()[0]}"
            if model_value is not None:
                row[key] = max(row.get(key, model_value), model_value)
    return faults, rows, insertion, largest


def format_rows(rows):
    def cell(row, key):
        return f"{row[key]:8.3f}" if key in row else f"{'-':>8}"

    lines = [f"{'group':<10} {'dir':<6} {'ports':>5}   {'setup':>8} {'model':>8}   {'hold':>8} {'model':>8}   "
             f"{'rise':>8} {'early':>8} {'model':>8}   {'fall':>8} {'early':>8} {'model':>8}"]
    for (group, direction), row in sorted(rows.items()):
        lines.append(f"{group:<10} {direction:<6} {row['ports']:>5}   "
                     + "   ".join(" ".join(cell(row, key) for key in keys) for keys in (
                         ("flat setup", "model setup"), ("flat hold", "model hold"),
                         ("flat rise late", "flat rise early", "model rise"),
                         ("flat fall late", "flat fall early", "model fall"))))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Timing model ports against flat figures at one corner")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="table written by scripts/port_timing.tcl")
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the corner, for the output loads")
    parser.add_argument("--tolerance", type=float, default=0.030, help="ns")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        for path in (args.liberty, args.flat, args.sdc):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        loads = sdc_loads(args.sdc)
        if not loads:
            raise CheckError(f"{args.sdc}: no set_load on any port")
        model = model_figures(args.liberty, loads)
        flat = flat_figures(args.flat)
        faults, rows, insertion, largest = compare(model, flat, args.tolerance)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"PORT TIMING FAIL {args.liberty}: {error}")
        return 1

    lines = [f"{args.liberty} against {args.flat}, tolerance {1000 * args.tolerance:.0f} ps",
             "largest figure of each group in ns: flat, then the model; clock-to-output flat longest and shortest", ""]
    lines += format_rows(rows)
    lines += insertion
    lines.append("")
    lines.append(f"largest difference {1000 * largest[0]:+.0f} ps, {largest[1]}")
    lines += [f"FAIL {fault}" for fault in faults]
    verdict = "PASS" if not faults else f"FAIL ({len(faults)} faults)"
    lines.append(f"PORT TIMING {verdict} {args.liberty}: {len(flat)} ports")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
