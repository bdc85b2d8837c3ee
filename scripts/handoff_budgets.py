import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
TOLERANCE_PS = 1e-6

# the top port whose budget a partition group's derivation starts from
TOP_PORTS = {"mac*": "mac0_valid", "desc_ready": "lane0_ready", "desc*": "lane0_valid",
             "time_in*": "time_in[0]", "scan_in*": "scan_in[0]", "scan_out*": "scan_out[0]"}

DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]( -clock_fall)?"
                   r" -(min|max) -add_delay( -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]$")
DRIVER = re.compile(r"set_driving_cell -lib_cell (\S+) -pin \{(\w+)\} .*\[get_ports \{([^}]+)\}\]$")
LOAD = re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$")
CASE = re.compile(r"set_case_analysis (\d) \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{([^}]+)\}\]$")


def configuration(path):
    """The [[timing.port]] tables of a configuration, its included files first."""
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    entries = []
    if "include" in table:
        entries += configuration(table["include"])
    return entries + table.get("timing", {}).get("port", [])


def entry(entries, port, key, mode):
    for table in entries:
        if key in table and fnmatch.fnmatchcase(port, table["name"]) and mode in table.get("modes", MODES):
            return table
    return None


def sdc(path):
    """Per port: delays by (direction, side), the edge, driver and load; clocks and case values."""
    ports, clocks, cases = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if match := DELAY.match(line):
                direction, value, _, fall, side, reference, port = match.groups()
                if not reference:
                    raise RuntimeError(f"{path}: {port} is not timed from the mean clock arrival")
                record = ports.setdefault(port, {})
                record[(direction, side)] = float(value)
                record["edge"] = "fall" if fall else "rise"
            elif match := DRIVER.match(line):
                ports.setdefault(match.group(3), {})["driver"] = f"{match.group(1)}/{match.group(2)}"
            elif match := LOAD.match(line):
                ports.setdefault(match.group(2), {})["load"] = float(match.group(1))
            elif match := CASE.match(line):
                cases[match.group(2)] = match.group(1)
            elif match := CLOCK.match(line):
                clocks[match.group(3)] = float(match.group(2))
            elif line.startswith(("set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
                                  "set_case_analysis", "create_clock")):
                raise RuntimeError(f"{path}: unparsed line: {line}")
    if not ports:
        raise RuntimeError(f"{path}: no port constraints")
    return ports, clocks, cases


def plan(path):
    """Rows of the list-table under 'Partition budgets': ports, direction, max, min, derivation."""
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line == "Partition budgets"), None)
    if start is None:
        raise RuntimeError(f"{path}: no section 'Partition budgets'")
    start = next((i for i in range(start, len(lines)) if lines[i].startswith(".. list-table::")), len(lines))
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    rows = [row for row in rows[1:] if len(row) == 5]
    if not rows:
        raise RuntimeError(f"{path}: no rows in the partition budget table")
    return [{"names": re.findall(r"``([^`]+)``", row[0]), "direction": row[1], "max": row[2], "min": row[3],
             "derivation": row[4].replace("``", "")} for row in rows]


def plan_row(rows, ports):
    def matches(row, port):
        return any(fnmatch.fnmatchcase(port, name) or re.fullmatch(re.escape(name) + r"\[\d+\]", port)
                   for name in row["names"])
    found = {id(row): row for port in ports for row in rows if matches(row, port)}
    unmatched = [port for port in ports if not any(matches(row, port) for row in rows)]
    if unmatched or len(found) != 1:
        raise RuntimeError(f"the plan's budget table has {len(found)} rows for {ports[0]} and the like"
                           f"{', none for ' + unmatched[0] if unmatched else ''}")
    return next(iter(found.values()))


def ps(value):
    return f"{value:g} ps" if value else "0"


def mentions(cell, figure):
    return re.search(r"(?<![\d.-])" + re.escape(figure) + r"\b", cell) is not None


def main():
    parser = argparse.ArgumentParser(prog="handoff_budgets")
    parser.add_argument("--config", default="signoff/rsi_port.toml")
    parser.add_argument("--top-config", default="signoff/marten_rsi.toml")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--sdc", required=True, help="the partition's resolved SDC, with {mode} for the mode")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    entries = configuration(options.config)
    top_entries = configuration(options.top_config)
    rows = plan(options.plan)
    neighbour = entry(entries, "*", "driver", "func")
    if not neighbour or "load_ff" not in neighbour:
        raise RuntimeError(f"{options.config}: no driver and load for every port")
    modes = {mode: sdc(options.sdc.format(mode=mode)) for mode in MODES}
    names = sorted(modes["func"][0])
    if sorted(modes["shift"][0]) != names:
        raise RuntimeError("the two modes constrain different ports")

    # ports by group, the group being the entry that binds the port's budget
    groups, unbudgeted = {}, []
    for port in names:
        record = modes["func"][0][port]
        directions = {key[0] for key in record if isinstance(key, tuple)}
        if len(directions) > 1:
            raise RuntimeError(f"{port} has input and output delays")
        if not directions:
            unbudgeted.append(port)
            continue
        direction = directions.pop()
        table = entry(entries, port, f"{direction}_ns", "func")
        if table is None:
            raise RuntimeError(f"{port} has a budget in the SDC but none in {options.config}")
        groups.setdefault((table["name"], direction), []).append(port)

    output = []
    order = [table["name"] for table in entries]
    for (name, direction), ports in sorted(groups.items(), key=lambda item: order.index(item[0][0])):
        budgets, figures = {}, {}
        for mode in MODES:
            table = entry(entries, ports[0], f"{direction}_ns", mode)
            budgets[mode] = tuple(value * 1000 for value in table[f"{direction}_ns"])
            values = {(modes[mode][0][port].get((direction, "min")), modes[mode][0][port].get((direction, "max")),
                       modes[mode][0][port]["edge"]) for port in ports}
            if len(values) != 1:
                raise RuntimeError(f"{name} has {len(values)} different delays in {mode}")
            minimum, maximum, edge = values.pop()
            # as the sign-off reads a budget: the SDC's minimum at most the first figure, its maximum at least the second
            low, high = budgets[mode]
            if minimum is None or maximum is None or minimum > low + TOLERANCE_PS or maximum < high - TOLERANCE_PS:
                raise RuntimeError(f"{name} in {mode}: the SDC sets {minimum}/{maximum} ps against the budget "
                                   f"{low:g}/{high:g} ps of {options.config}")
            figures[mode] = (minimum, maximum)
        drives = {(modes[mode][0][port].get("driver"), modes[mode][0][port].get("load"))
                  for mode in MODES for port in ports}
        expected = (f"{neighbour['driver']}/Y" if direction == "input" else None, neighbour["load_ff"])
        if drives != {expected}:
            raise RuntimeError(f"{name}: drivers and loads {sorted(drives, key=str)}, {options.config} gives {expected}")

        row = plan_row(rows, ports)
        short = {"input": "in", "output": "out"}[direction]
        low, high = budgets["func"]
        if short not in re.split(r",\s*", row["direction"]) or not mentions(row["max"], ps(high)) or ps(low) != row["min"]:
            raise RuntimeError(f"{name}: the plan gives {row['direction']} {row['min']}/{row['max']}, "
                               f"{options.config} {short} {low:g}/{high:g} ps")

        top = "-"
        if name in TOP_PORTS:
            table = entry(top_entries, TOP_PORTS[name], f"{direction}_ns", "func")
            if table is None:
                raise RuntimeError(f"{options.top_config}: no budget for {TOP_PORTS[name]}")
            top_low, top_high = (value * 1000 for value in table[f"{direction}_ns"])
            top = f"{table['name']} {short} {top_low:g}/{top_high:g} ps"
        output.append([name, len(ports), short, edge] +
                      [f"{pair[0]:g}/{pair[1]:g}" for mode in MODES for pair in (budgets[mode], figures[mode])] +
                      [neighbour["driver"], f"{neighbour['load_ff']:g}", top, row["derivation"]])

    # ports without a budget: the clock and the mode's case value
    for port in unbudgeted:
        drives = {(modes[mode][0][port].get("driver"), modes[mode][0][port].get("load")) for mode in MODES}
        if drives != {(f"{neighbour['driver']}/Y", neighbour["load_ff"])}:
            raise RuntimeError(f"{port}: drivers and loads {sorted(drives, key=str)}")
        periods = [modes[mode][1].get(port) for mode in MODES]
        cases = [modes[mode][2].get(port) for mode in MODES]
        if None not in periods:
            text = f"clock, {periods[0]:g} ps in func and {periods[1]:g} ps in shift"
        elif None not in cases:
            text = f"held by case analysis, {cases[0]} in func and {cases[1]} in shift"
        else:
            raise RuntimeError(f"{port} has no budget, clock or case value")
        output.append([port, 1, "in", "-", "-", "-", "-", "-", neighbour["driver"], f"{neighbour['load_ff']:g}",
                       "-", text])

    with open(options.out, "w", newline="") as stream:
        stream.write(f"# generated by scripts/handoff_budgets.py from {options.config}, the plan's partition"
                     " budgets and the resolved SDC of each mode; make handoff-budgets writes it\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["ports", "count", "direction", "clock_edge", "func_budget_ps", "func_sdc_ps", "shift_budget_ps",
                         "shift_sdc_ps", "driver", "load_ff", "top_budget", "derivation"])
        writer.writerows(output)
    print(f"handoff budgets: {len(groups)} port groups and {len(unbudgeted)} other ports in {options.out}")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff budgets: {error}")
        print("handoff budgets: FAIL")
        sys.exit(1)
