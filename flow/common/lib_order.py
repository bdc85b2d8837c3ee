#!/usr/bin/env python3
"""Rewrite Liberty views so that each pin lists its timing groups in a fixed order.

write_timing_model emits a pin's arcs in an order that changes from session to session
(the top's rst_n, related to pclk and to clk), so two writes of one database differ in
bytes. The groups are sorted by related pin, and keep their order within one related pin,
which the tool writes in a fixed sequence."""
import re
import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"lib_order: unbalanced group from line {start + 1}")


def sort_key(group):
    match = re.search(r"^\s*related_pin\s*:\s*(.*?);", "".join(group), re.M)
    return match.group(1).strip('" ') if match else ""


def order_pin(lines):
    # the pin's own timing groups, one level inside it, go back into their slots sorted
    groups = []
    index = 1
    while index < len(lines) - 1:
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
            continue
        index += 1
    if len(groups) < 2:
        return lines
    ordered = sorted(groups, key=sort_key)
    result = []
    index = 0
    taken = 0
    while index < len(lines):
        if 0 < index < len(lines) - 1 and re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(lines, index)
            result.extend(ordered[taken])
            taken += 1
            index = end + 1
            continue
        result.append(lines[index])
        index += 1
    return result


def order_library(text):
    lines = text.splitlines(keepends=True)
    result = []
    index = 0
    while index < len(lines):
        if re.match(r"^\s*pin\s*\(", lines[index]):
            end = group_end(lines, index)
            result.extend(order_pin(lines[index:end + 1]))
            index = end + 1
            continue
        result.append(lines[index])
        index += 1
    return "".join(result)


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: lib_order.py VIEW.lib ...")
    for path in sys.argv[1:]:
        with open(path) as handle:
            text = handle.read()
        ordered = order_library(text)
        if sorted(ordered.splitlines()) != sorted(text.splitlines()):
            raise SystemExit(f"lib_order: {path}: reordering changed the content")
        if ordered != text:
            with open(path, "w") as handle:
                handle.write(ordered)
            print(f"lib_order: {path}: timing groups reordered")
        else:
            print(f"lib_order: {path}: already in order")


if __name__ == "__main__":
    main()
