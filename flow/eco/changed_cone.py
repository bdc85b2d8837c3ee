#!/usr/bin/env python3
"""Find what a functional change alters between two synthesized netlists of a block, and
write the new logic cone of each changed point as OpenROAD edits for the routed database."""
import argparse
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"changed_cone: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def sequential_cells(libraries):
    cells = set()
    combinational = set()
    for library in libraries:
        text = read_text(library)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            if following < 0:
                following = len(text)
            body = text[start:following]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                cells.add(name)
            else:
                combinational.add(name)
    return cells, combinational


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        body = re.sub(r"^\s*\(\*.*?\*\)\s*\n", "", match.group(0), flags=re.M)
        modules[match.group(1).lstrip("\\")] = body
    return modules


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped, see {log}\n{result.stderr[-2000:]}")


def to_json(verilog, top, path, work, libraries):
    reads = " ".join(f"read_liberty -lib {library};" for library in libraries)
    yosys(f"{reads} read_verilog {verilog}; hierarchy -top {top}; "
          f"write_json {path}", work / (path.stem + ".log"))
    with open(path) as handle:
        return json.load(handle)["modules"]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if net.get("hide_name", 0) == 0 or bit not in names:
                if bit not in names or names[bit][1] or not net.get("hide_name", 0):
                    names[bit] = (label, bool(net.get("hide_name", 0)))
    return {bit: label for bit, (label, _) in names.items()}


def cut(module, combinational):
    # every cell that is not a combinational library cell is cut: its outputs become inputs
    # of the comparison and its inputs outputs, named after the cell and pin
    ports = {name: dict(port) for name, port in module["ports"].items()}
    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"] in combinational:
            cells[name] = cell
            continue
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            if direction is None:
                fail(f"no direction for {name}/{pin} ({cell['type']})")
            if all(isinstance(bit, str) for bit in bits):
                continue
            label = f"{name}/{pin}"
            ports[label] = {"direction": "input" if direction == "output" else "output", "bits": bits}
    return {"ports": ports, "cells": cells, "netnames": module["netnames"]}


def tcl_list(items):
    return "{" + " ".join(item if item.startswith("{") else "{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    sequential, combinational = sequential_cells(options.libraries)
    if not combinational:
        fail("no combinational cell in the libraries")

    # modules whose netlist text differs, source attributes aside
    old_modules = split_modules(read_text(options.old))
    new_modules = split_modules(read_text(options.new))
    if set(old_modules) != set(new_modules):
        fail(f"the module sets differ: {sorted(set(old_modules) ^ set(new_modules))}")
    changed_modules = sorted(name for name in old_modules if old_modules[name] != new_modules[name])
    if not changed_modules:
        fail("the two netlists are equal")
    if options.top in changed_modules:
        fail(f"the top module {options.top} itself changed; only changes inside its instances are handled")

    netlists = {"gold": to_json(options.old, options.top, work / f"{options.top}_gold.json", work, options.libraries),
                "gate": to_json(options.new, options.top, work / f"{options.top}_gate.json", work, options.libraries)}

    def parent_bit(path, port, position):
        # the net of the parent that an instance's port bit connects to, as the flat database names it
        if "/" in path:
            parent_path, instance = path.rsplit("/", 1)
            parent_name = next((name for name in new_modules
                                if name.endswith(f"${options.top}." + parent_path.replace("/", "."))), None)
            if parent_name is None:
                fail(f"no module for {parent_path}")
        else:
            parent_path, instance, parent_name = "", path, options.top
        parent = netlists["gate"][parent_name]
        cell = parent["cells"].get(instance)
        if cell is None or port not in cell["connections"]:
            fail(f"{parent_name} has no connection {instance}.{port}")
        bit = cell["connections"][port][position]
        if isinstance(bit, str):
            return ["constant", bit]
        for name, entry in parent["ports"].items():
            if bit in entry["bits"] and parent_path:
                return parent_bit(parent_path, name, entry["bits"].index(bit))
        name = bit_names(parent).get(bit)
        if name is None:
            fail(f"{parent_name}: bit {bit} has no name")
        return ["dbnet", (parent_path + "/" if parent_path else "") + name]

    report = [f"changed modules: {' '.join(changed_modules)}"]
    edits = []
    for index, module_name in enumerate(changed_modules):
        match = re.match(rf"^[^$]+\$({re.escape(options.top)})\.(.+)$", module_name)
        if not match:
            fail(f"{module_name} does not name its instance path under {options.top}")
        path = match.group(2).replace(".", "/")

        # the changed module, old and new, cut at registers and instances
        designs = {}
        for side in ("gold", "gate"):
            designs[side] = cut(netlists[side][module_name], combinational)
            with open(work / f"{side}_{index}_cut.json", "w") as handle:
                json.dump({"modules": {side: designs[side]}}, handle)

        # combinational equivalence of every output, real or cut, matched by name
        log = work / f"equiv_{index}.log"
        reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in options.libraries)
        yosys(f"{reads} read_json {work}/gold_{index}_cut.json; read_json {work}/gate_{index}_cut.json; "
              f"hierarchy -check; flatten; rename -hide w:* i:* %d o:* %d; opt_clean; "
              f"equiv_make -blacklist /dev/null gold gate equiv; hierarchy -top equiv; "
              f"equiv_simple -undef; equiv_status", log)
        unproven = re.findall(r"Unproven \$equiv \S+: (\S+(?: \[\d+\])?) (\S+(?: \[\d+\])?)\n", log.read_text())
        status = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                           log.read_text())
        if not status:
            fail(f"no equivalence status in {log}")
        report.append(f"{module_name}: {status.group(1)} compared points, {status.group(2)} equal, "
                      f"{status.group(3)} changed")
        gate = designs["gate"]
        outputs = {}
        for name, port in gate["ports"].items():
            if port["direction"] == "output":
                for position, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                    outputs[label] = bit
        changed = []
        for gold_signal, gate_signal in unproven:
            label = re.sub(r"_gate( ?)(\[\d+\])?$", r"\2", gate_signal.lstrip("\\"))
            if label not in outputs:
                fail(f"changed point {gate_signal} is not an output of the cut module")
            changed.append(label)
        changed = sorted(set(changed))
        if not changed:
            fail(f"{module_name} differs in text but no output changed")
        report.append("changed points: " + " ".join(changed))

        # the new cone of each changed point, back to inputs of the cut module
        drivers = {}
        for name, cell in gate["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        drivers[bit] = (name, pin)
        inputs = {}
        for name, port in gate["ports"].items():
            if port["direction"] == "input":
                for position, bit in enumerate(port["bits"]):
                    inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{position}]"
        cone = []
        seen = set()
        stack = [outputs[label] for label in changed]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in inputs or bit in seen:
                continue
            seen.add(bit)
            if bit not in drivers:
                fail(f"net bit {bit} of the new cone has no driver")
            cell_name = drivers[bit][0]
            if cell_name in (entry for entry in cone):
                continue
            cone.append(cell_name)
            cell = gate["cells"][cell_name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        cone = list(dict.fromkeys(cone))
        report.append(f"new cone: {len(cone)} cells: " +
                      " ".join(f"{name}:{gate['cells'][name]['type']}" for name in cone))

        # the old cone that only the changed points read, and the nets that the change touches
        gold = designs["gold"]
        gold_loads = {}
        gold_drivers = {}
        for name, cell in gold["cells"].items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][pin] == "output":
                        gold_drivers[bit] = name
                    else:
                        gold_loads.setdefault(bit, []).append(name)
        gold_inputs = {}
        gold_points = set()
        for name, port in gold["ports"].items():
            for position, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                if port["direction"] == "input":
                    gold_inputs[bit] = label
                elif label in changed:
                    gold_points.add(bit)
        read_elsewhere = {bit for name, port in gold["ports"].items() if port["direction"] == "output"
                          for position, bit in enumerate(port["bits"])
                          if (name if len(port["bits"]) == 1 else f"{name}[{position}]") not in changed}
        old_cone = set()
        grown = True
        while grown:
            grown = False
            for bit, name in gold_drivers.items():
                if name in old_cone:
                    continue
                cell = gold["cells"][name]
                outputs_read = [b for pin, bits in cell["connections"].items()
                                if cell["port_directions"][pin] == "output" for b in bits]
                if all(b not in read_elsewhere and all(load in old_cone for load in gold_loads.get(b, []))
                       and (b in gold_points or gold_loads.get(b)) for b in outputs_read):
                    old_cone.add(name)
                    grown = True
        nets = set(f"point:{label}" for label in changed)
        for name in cone:
            cell = gate["cells"][name]
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if bit in inputs:
                        nets.add(f"input:{inputs[bit]}")
                    elif not isinstance(bit, str) and bit not in [outputs[label] for label in changed]:
                        nets.add(f"new:{bit}")
        for name in old_cone:
            cell = gold["cells"][name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for bit in bits:
                    if bit in gold_inputs:
                        nets.add(f"input:{gold_inputs[bit]}")
                    elif gold_drivers.get(bit) not in old_cone and not isinstance(bit, str):
                        nets.add(f"old:{bit}")
        for name in old_cone:
            cell = gold["cells"][name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    nets.update(f"old:{bit}" for bit in bits if bit not in gold_points)
        report.append(f"old cone read only by the changed points: {len(old_cone)} cells: " +
                      " ".join(f"{name}:{gold['cells'][name]['type']}" for name in sorted(old_cone)))
        report.append(f"expected change: {len(cone)} cells added, {len(old_cone)} removed, "
                      f"{len(nets)} nets routed again or removed")

        # edits: database net of each input and changed point, new cells and their nets
        def reference(bit):
            if isinstance(bit, str):
                return ["constant", bit]
            if bit in inputs:
                label = inputs[bit]
                if "/" in label:
                    return ["pin", f"{path}/{label}"]
                port, _, position = label.partition("[")
                return parent_bit(path, port, int(position.rstrip("]")) if position else 0)
            return ["net", f"{path}/eco_{index}_n{bit}"]

        for label in changed:
            if "/" in label:
                edits.append({"kind": "point_pin", "pin": f"{path}/{label}", "net": reference(outputs[label])})
            else:
                port, _, position = label.partition("[")
                edits.append({"kind": "point_net", "point": parent_bit(path, port, int(position.rstrip("]")) if position else 0),
                              "net": reference(outputs[label])})
        for name in cone:
            cell = gate["cells"][name]
            edits.append({"kind": "cell", "name": f"{path}/eco_{index}{name.lstrip(chr(92))}",
                          "master": cell["type"],
                          "pins": {pin: reference(bits[0]) for pin, bits in cell["connections"].items()},
                          "directions": cell["port_directions"]})

    # the same edits as Tcl lists for the database script: points, then cells with their pins
    lines = ["# written by flow/eco/changed_cone.py"]
    for edit in edits:
        if edit["kind"] == "point_net":
            lines.append("lappend eco_points " + tcl_list([tcl_list(edit["point"]), tcl_list(edit["net"])]))
        elif edit["kind"] == "point_pin":
            lines.append("lappend eco_points " + tcl_list([tcl_list(["pin", edit["pin"]]), tcl_list(edit["net"])]))
        else:
            pins = [tcl_list([pin, edit["directions"][pin], tcl_list(net)]) for pin, net in sorted(edit["pins"].items())]
            lines.append("lappend eco_cells " + tcl_list([edit["name"], edit["master"], tcl_list(pins)]))
    Path(options.edits).write_text("\n".join(lines) + "\n")
    Path(options.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
