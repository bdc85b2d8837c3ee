import argparse
import csv
import os
import re
import sys

SESSIONS = ["slow-func", "slow-shift", "fast-func", "fast-shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
BUSES = ["request", "response", "time", "scan"]
# the scan hops are timed in shift mode, every other bus in func mode
BUS_MODE = {"request": "func", "response": "func", "time": "func", "scan": "shift"}
# u_port0's response input is tied low, and the last partition's request and time outputs have no load
OPEN_HOPS = {(0, "response"): "tied low", (8, "request"): "no load", (8, "time"): "no load"}
PARTITIONS = [f"u_port{index}" for index in range(8)]
HEADERS = {
    "endpoints.tsv": "check rank slack_ps startpoint endpoint launch capture sram",
    "hops.tsv": "boundary sender receiver bus check slack_ps startpoint endpoint launch capture sram",
    "descriptors.tsv": "partition check slack_ps startpoint endpoint launch capture sram",
    "ready.tsv": "partition check slack_ps startpoint endpoint launch capture sram",
    "partitions.tsv": "partition check slack_ps startpoint endpoint launch capture sram",
    "clock.tsv": "level tap_pin tap_early_ps tap_late_ps tap_mean_ps registers latest_ps latest_pin mean_low_ps mean_high_ps "
    "skew_ps sram_mean_low_ps sram_mean_high_ps",
}
ESTIMATE = "(e)"


class Fault(Exception):
    pass


def read_table(folder, name, rows):
    path = os.path.join(folder, name)
    try:
        with open(path, newline="") as stream:
            lines = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        raise Fault(str(error))
    if not lines or lines[0] != HEADERS[name].split():
        raise Fault(f"{path} has not the header of {name}")
    table = [dict(zip(lines[0], line)) for line in lines[1:]]
    if len(table) != rows or any(len(line) != len(lines[0]) for line in lines[1:]):
        raise Fault(f"{path} has {len(table)} rows, {rows} expected, or a short row")
    return table


def read_session(folder, count):
    path = os.path.join(folder, "session.txt")
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(str(error))
    corner, mode = os.path.basename(folder).split("-")
    if not text.rstrip().endswith("complete") or f"corner {corner}, mode {mode}," not in text:
        raise Fault(f"{path} is not of a complete {corner} {mode} session")
    if "parasitics from SPEF" not in text or "clocks propagated" not in text:
        raise Fault(f"{path}: the session did not read parasitics or propagate clocks")
    session = {"text": text}
    session["endpoints"] = read_table(folder, "endpoints.tsv", 2 * count)
    session["hops"] = read_table(folder, "hops.tsv", 9 * len(BUSES) * 2)
    session["descriptors"] = read_table(folder, "descriptors.tsv", 2 * len(PARTITIONS))
    session["ready"] = read_table(folder, "ready.tsv", 2 * len(PARTITIONS))
    session["partitions"] = read_table(folder, "partitions.tsv", 2 * len(PARTITIONS))
    session["clock"] = read_table(folder, "clock.tsv", len(PARTITIONS) + 1)
    for name in ("worst_setup.rpt", "worst_hold.rpt"):
        try:
            with open(os.path.join(folder, name)) as stream:
                session[name] = stream.read()
        except OSError as error:
            raise Fault(str(error))
        if "slack (" not in session[name]:
            raise Fault(f"{folder}/{name} holds no path")
    for row in session["endpoints"] + session["descriptors"] + session["ready"] + session["partitions"]:
        number(row["slack_ps"], f"{folder}: {row}")
    return session


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"no figure in {where}")


def read_ir(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(f"{error} (make flat-ir-routed writes it)")
    nodes = {}
    for net in ("VDD", "VSS"):
        section = re.search(rf"^drop {net}: .*?\n((?:  .*\n)+)", text, re.M)
        if not section:
            raise Fault(f"{path} gives no drop for {net}")
        for line in section[1].splitlines():
            match = re.match(r"\s+(u_port\d+)\s+([\d.]+) mV, ([\d.]+) % at (\S+) \(([\d.]+), ([\d.]+)\)$", line)
            if match:
                nodes[(match[1], net)] = (float(match[3]), match[4], match[5], match[6])
            elif not re.match(r"\s+(rows \w+|marten_rsi)\s+[\d.]+ mV", line):
                raise Fault(f"{path}: unparsed line {line!r}")
    missing = [f"{partition} {net}" for partition in PARTITIONS for net in ("VDD", "VSS") if (partition, net) not in nodes]
    if missing:
        raise Fault(f"{path} gives no worst node for {', '.join(missing)}")
    power = re.search(r"^power: total ([\d.]+) mW$", text, re.M)
    if not power:
        raise Fault(f"{path} gives no total power")
    return nodes, float(power[1])


def simple_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def list_table(header, rows, widths=None):
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append("   :widths: " + " ".join(str(width) for width in widths))
    text.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines = str(cell).split("\n")
            lead = "   * - " if index == 0 else "     - "
            if len(lines) == 1:
                text.append(lead + lines[0])
            else:
                text.append(lead + "| " + lines[0])
                text.extend("       | " + line for line in lines[1:])
    return "\n".join(text) + "\n"


def slack(row):
    if row["slack_ps"] == "none":
        return "none"
    return row["slack_ps"] + (f" {ESTIMATE}" if row["sram"] == "estimate" else "")


def pick(table, **keys):
    found = [row for row in table if all(row[key] == str(value) for key, value in keys.items())]
    if len(found) != 1:
        raise Fault(f"{len(found)} rows for {keys}")
    return found[0]


def hop(sessions, boundary, bus, corner, check):
    row = pick(sessions[f"{corner}-{BUS_MODE[bus]}"]["hops"], boundary=boundary, bus=bus, check=check)
    if row["slack_ps"] == "none":
        if (boundary, bus) not in OPEN_HOPS:
            raise Fault(f"no {check} path on the {bus} hop at boundary {boundary}")
        return None
    return row


def hop_text(sessions, boundary, bus):
    figures = []
    for check in ("setup", "hold"):
        values = []
        for corner in ("slow", "fast"):
            row = hop(sessions, boundary, bus, corner, check)
            values.append(OPEN_HOPS[(boundary, bus)] if row is None else slack(row))
        figures.append(values[0] if values[0] == values[1] and row is None else " / ".join(values))
    return figures


def banner(run, command):
    return (f".. Generated by scripts/flat_tables.py ({command}); do not edit.\n"
            f".. Figures from {run}.\n\n")


def endpoints_document(sessions, run, count):
    text = [banner(run, "make flat-handoff"), "Worst endpoints\n===============\n\n"]
    text.append(f"The {count} worst setup and the {count} worst hold endpoints of the flat design, both levels "
                f"read together with their extracted parasitics, one timing session a corner and mode "
                f"(scripts/flat_reports.tcl). Figures are from {run}. Slacks in ps. {ESTIMATE} marks a path "
                "that starts or ends on an SRAM, whose timing rests on the fakeram model and is an estimate.\n\n")
    for name in SESSIONS:
        corner, mode = name.split("-")
        for check in ("setup", "hold"):
            title = f"{CORNERS[corner]}, {mode} mode, {check}"
            text.append(f"{title}\n{'-' * len(title)}\n\n")
            rows = []
            for row in sessions[name]["endpoints"]:
                if row["check"] != check:
                    continue
                clocks = row["launch"] if row["launch"] == row["capture"] else f"{row['launch']} to {row['capture']}"
                rows.append([row["rank"], slack(row), f"``{row['endpoint']}``", f"``{row['startpoint']}``", clocks])
            text.append(list_table(["Rank", "Slack", "Endpoint", "Startpoint", "Clocks"], rows, [6, 10, 40, 40, 8]))
            text.append("\n")
    return "".join(text)


def hops_document(sessions, run):
    text = [banner(run, "make flat-handoff"), "Partition hops\n==============\n\n"]
    text.append("Each hop carries the register chain (request and response), the time bus and the scan chains "
                "from one partition to its east neighbour, and from the top into u_port0 and out of u_port7. The "
                "figure of a hop is its worst path out through the sender's pins or in through the receiver's. "
                "The request, response and time hops are timed in func mode, the scan hops in shift mode, whose "
                "paths pass the top's lockup latches. "
                f"Slacks in ps at SS / FF, from {run}.\n\n")
    rows = []
    for boundary in range(9):
        sender = "top" if boundary == 0 else PARTITIONS[boundary - 1]
        receiver = "top" if boundary == 8 else PARTITIONS[boundary]
        for bus in BUSES:
            setup, hold = hop_text(sessions, boundary, bus)
            rows.append([f"{sender} to {receiver}", bus, setup, hold])
    text.append(simple_table(["Hop", "Bus", "Setup SS / FF", "Hold SS / FF"], rows))
    text.append("\nThe worst hold path of each hop at FF:\n\n")
    rows = []
    for boundary in range(9):
        sender = "top" if boundary == 0 else PARTITIONS[boundary - 1]
        receiver = "top" if boundary == 8 else PARTITIONS[boundary]
        for bus in BUSES:
            row = hop(sessions, boundary, bus, "fast", "hold")
            if row is not None:
                rows.append([f"{sender} to {receiver}", bus, row["slack_ps"], f"``{row['startpoint']}``",
                             f"``{row['endpoint']}``"])
    text.append(list_table(["Hop", "Bus", "Hold FF", "Startpoint", "Endpoint"], rows, [12, 8, 8, 36, 36]))
    return "".join(text)


def descriptors_document(sessions, run):
    text = [banner(run, "make flat-handoff"), "Descriptor paths\n================\n\n"]
    text.append("The worst path from each partition's descriptor pins (``desc_valid``, ``desc_data``) into the "
                f"merger, func mode, slacks in ps, from {run}.\n\n")
    rows = []
    for partition in PARTITIONS:
        row = [partition]
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                row.append(slack(pick(sessions[f"{corner}-func"]["descriptors"], partition=partition, check=check)))
        rows.append(row)
    text.append(simple_table(["Partition", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows))
    text.append("\nThe ready paths back from the merger into each partition's ``desc_ready``:\n\n")
    rows = []
    for partition in PARTITIONS:
        row = [partition]
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                row.append(slack(pick(sessions[f"{corner}-func"]["ready"], partition=partition, check=check)))
        rows.append(row)
    text.append(simple_table(["Partition", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows))
    text.append("\nEnds of the SS setup and FF hold descriptor paths:\n\n")
    rows = []
    for partition in PARTITIONS:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            row = pick(sessions[f"{corner}-func"]["descriptors"], partition=partition, check=check)
            rows.append([partition, f"{check} {CORNERS[corner]}", f"``{row['startpoint']}``", f"``{row['endpoint']}``"])
    text.append(list_table(["Partition", "Path", "Startpoint", "Endpoint"], rows, [10, 10, 40, 40]))
    return "".join(text)


def worst_paths_document(sessions, run):
    text = [banner(run, "make flat-handoff"), "Worst paths\n===========\n\n"]
    text.append(f"The worst setup and hold path of each corner and mode in full, from {run}. Times in ps. "
                "A path that starts or ends on an SRAM rests on the fakeram model and is an estimate.\n\n")
    for name in SESSIONS:
        corner, mode = name.split("-")
        for check in ("setup", "hold"):
            title = f"{CORNERS[corner]}, {mode} mode, {check}"
            row = pick(sessions[name]["endpoints"], check=check, rank=1)
            text.append(f"{title}\n{'-' * len(title)}\n\n")
            if row["sram"] == "estimate":
                text.append("This path rests on the fakeram SRAM model and is an estimate.\n\n")
            report = sessions[name][f"worst_{check}.rpt"]
            body = [line for line in report.splitlines() if not line.startswith("==== ")]
            while body and not body[-1].strip():
                body.pop()
            text.append("::\n\n" + "\n".join(("   " + line).rstrip() for line in body) + "\n\n")
    return "".join(text)


def clock_row(sessions, corner, level):
    return pick(sessions[f"{corner}-func"]["clock"], level=level)


def mean(row):
    return float(row["tap_mean_ps"])


def taps_table(sessions):
    rows = []
    for partition in PARTITIONS:
        row = [partition]
        for corner in ("slow", "fast"):
            tap = clock_row(sessions, corner, partition)
            row += [f"{mean(tap):.1f}", f"{float(tap['tap_late_ps']):.1f}"]
        rows.append(row)
    spread = ["spread of the means"]
    for corner in ("slow", "fast"):
        means = [mean(clock_row(sessions, corner, partition)) for partition in PARTITIONS]
        spread += [f"{max(means) - min(means):.1f}", ""]
    rows.append(spread)
    return simple_table(["Partition", "Mean SS", "Late SS", "Mean FF", "Late FF"], rows)


def extreme(figures, latest, digits):
    """the names at the worst figure and at the best, each as (names, value, estimate)"""
    values = [value for name, value, estimate in figures]
    worst = max(values) if latest else min(values)
    best = min(values) if latest else max(values)

    def at(target):
        found = [(name, estimate) for name, value, estimate in figures if abs(value - target) < 0.5 * 10 ** -digits]
        names = "all" if len(found) == len(figures) > 1 else ", ".join(name for name, estimate in found)
        return names, target, any(estimate for name, estimate in found)
    return at(worst), at(best)


def placements_table(sessions, ir, power, run):
    header = ["Partition", "Tap SS / FF", "Insertion SS / FF (from clk, from the tap)", "Register skew SS / FF",
              "Own setup SS / FF", "Own hold SS / FF", "West request", "West response", "West time", "West scan",
              "East request", "East response", "East time", "East scan", "Descriptor setup SS / FF, hold SS / FF",
              "IR drop VDD, VSS (estimate)"]
    rows = []
    figures = {}

    def note(figure, name, value, latest=False, estimate=False):
        figures.setdefault(figure, ([], latest))[0].append((name, value, estimate))

    for index, partition in enumerate(PARTITIONS):
        clock = {corner: clock_row(sessions, corner, partition) for corner in ("slow", "fast")}
        inside = {corner: float(clock[corner]["latest_ps"]) - float(clock[corner]["tap_late_ps"]) for corner in clock}
        row = [partition,
               " / ".join(f"{mean(clock[corner]):.1f}" for corner in ("slow", "fast")),
               " / ".join(clock[corner]["latest_ps"] for corner in ("slow", "fast")) + "\n"
               + " / ".join(f"{inside[corner]:.1f}" for corner in ("slow", "fast")),
               " / ".join(clock[corner]["skew_ps"] for corner in ("slow", "fast"))]
        for corner in ("slow", "fast"):
            note(f"tap arrival {CORNERS[corner]} (mean)", partition, mean(clock[corner]), True)
            note(f"insertion {CORNERS[corner]}", partition, float(clock[corner]["latest_ps"]), True)
            note(f"register skew {CORNERS[corner]}", partition, float(clock[corner]["skew_ps"]), True)
        for check in ("setup", "hold"):
            cells = []
            for corner in ("slow", "fast"):
                own = pick(sessions[f"{corner}-func"]["partitions"], partition=partition, check=check)
                cells.append(slack(own))
                note(f"own {check} {CORNERS[corner]}", partition, float(own["slack_ps"]),
                     estimate=own["sram"] == "estimate")
            row.append(" / ".join(cells))
        for boundary in (index, index + 1):
            for bus in BUSES:
                setup, hold = hop_text(sessions, boundary, bus)
                row.append(f"{setup}\n{hold}")
        cells = []
        for check in ("setup", "hold"):
            values = []
            for corner in ("slow", "fast"):
                found = pick(sessions[f"{corner}-func"]["descriptors"], partition=partition, check=check)
                values.append(slack(found))
                note(f"descriptor {check} {CORNERS[corner]}", partition, float(found["slack_ps"]),
                     estimate=found["sram"] == "estimate")
            cells.append(" / ".join(values))
        row.append("\n".join(cells))
        drops = []
        for net in ("VDD", "VSS"):
            percent, node, x, y = ir[(partition, net)]
            drops.append(f"{net} {percent:.3f} % at ``{node}``")
            note(f"IR drop {net} (%)", partition, percent, True)
        row.append("\n".join(drops))
        rows.append(row)

    # hops by the boundary they cross, those between partitions apart from the two ends
    for bus in BUSES:
        for check in ("setup", "hold"):
            for corner in ("slow", "fast"):
                for boundary in range(9):
                    found = hop(sessions, boundary, bus, corner, check)
                    if found is None:
                        continue
                    sender = "top" if boundary == 0 else PARTITIONS[boundary - 1]
                    receiver = "top" if boundary == 8 else PARTITIONS[boundary]
                    where = "between partitions" if 0 < boundary < 8 else "at the ends"
                    note(f"{bus} hop {check} {CORNERS[corner]}, {where}", f"{sender} to {receiver}",
                         float(found["slack_ps"]), estimate=found["sram"] == "estimate")

    text = [banner(run, "make flat-handoff")]
    text.append(list_table(header, rows))
    text.append(f"\nTimes in ps. A hop cell gives setup (SS / FF) over hold (SS / FF), the scan hops in shift mode "
                f"and everything else in func mode. {ESTIMATE} marks a path that starts or ends on an SRAM (fakeram "
                "model, estimate). The tap is the mean of the early and late arrival at the partition's first clock "
                "buffer, from the ``clk`` pin. Insertion is the latest arrival at one of the partition's registers, "
                "from the ``clk`` pin and from the tap's late arrival. Register skew is the spread of the mean "
                "arrivals over the partition's own registers. Own paths are launched and captured inside the "
                "partition. The IR drop is the worst node of each partition in the flat static analysis of both "
                f"grids ({power:.1f} mW, SRAMs at the specification's figures), which rests on assumed power and "
                "is an estimate.\n\n")
    text.append("Worst and best placement or hop for each figure (the lowest slack, or the latest arrival, the "
                "largest skew and the largest drop):\n\n")
    rows = []
    for figure, (values, latest) in figures.items():
        digits = 3 if figure.startswith("IR") else 1
        worst, best = extreme(values, latest, digits)
        rows.append([figure] + [item for names, value, estimate in (worst, best)
                                for item in (names, f"{value:.{digits}f}" + (f" {ESTIMATE}" if estimate else ""))])
    text.append(list_table(["Figure", "Worst", "Value", "Best", "Value"], rows, [20, 30, 8, 30, 8]))
    return "".join(text)


def arguments():
    parser = argparse.ArgumentParser(prog="flat_tables")
    parser.add_argument("reports", help="folder of the four sessions of scripts/flat_reports.tcl")
    parser.add_argument("--ir", required=True, help="flat_ir.rpt of scripts/flat_ir.tcl")
    parser.add_argument("--run", required=True, help="the runs that the netlists and parasitics come from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    options = parser.parse_args()
    if not options.run.strip():
        parser.error("--run must name the runs")
    return options


def main():
    options = arguments()
    try:
        sessions = {name: read_session(os.path.join(options.reports, name), options.count) for name in SESSIONS}
        ir, power = read_ir(options.ir)
        documents = {
            "endpoints.rst": endpoints_document(sessions, options.run, options.count),
            "hops.rst": hops_document(sessions, options.run),
            "descriptors.rst": descriptors_document(sessions, options.run),
            "worst_paths.rst": worst_paths_document(sessions, options.run),
            "placements.inc": placements_table(sessions, ir, power, options.run),
            "taps.inc": banner(options.run, "make flat-handoff") + taps_table(sessions),
        }
    except Fault as fault:
        print(f"flat_tables: FAIL, {fault}")
        return 1
    os.makedirs(options.out, exist_ok=True)
    for name, text in documents.items():
        with open(os.path.join(options.out, name), "w") as stream:
            stream.write(text)
    print(f"flat_tables: {len(documents)} files in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
