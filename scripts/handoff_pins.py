import argparse
import os
import re
import sys

import odb

PARTITIONS = 8
EDGES = ("west", "north", "east", "south")

# the partition's west and east pins face their partners on the neighbouring copies
PARTNERS = {"cfg_in_": "cfg_out_", "cfg_out_": "cfg_in_", "time_in": "time_out", "time_out": "time_in",
            "scan_in": "scan_out", "scan_out": "scan_in"}

PARTITION_FACES = [
    (r"cfg_in_|time_in|scan_in", "west neighbour (top west end at u_port0)"),
    (r"cfg_out_|time_out|scan_out", "east neighbour (top east end at u_port7)"),
    (r"mac_", "top south pins of its port"),
    (r"desc_", "top north band (merger)"),
    (r"clk$", "top H-tree tap"),
    (r"rst_n$", "top reset register above the partition"),
    (r"scan_en$", "top scan enable tree"),
]

TOP_FACES = [
    (r"mac(\d)_", "MAC/PCS port {0}"),
    (r"time_in", "time counter"),
    (r"lane\d_", "host queue engine"),
    (r"apb_|pclk$|presetn$", "host APB"),
    (r"clk$", "clock unit"),
    (r"rst_n$", "chip reset"),
    (r"scan_", "test controller"),
]


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database, database.getChip().getBlock()


def pins(block):
    """Signal pins by name: direction, edge, layer, centre and width along the edge, in um."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise RuntimeError(f"{bterm.getName()} has {len(boxes)} pin shapes, one expected")
        box = boxes[0]
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        edge = min(distances, key=distances.get)
        if distances[edge] != 0:
            raise RuntimeError(f"{bterm.getName()} is not on the die edge")
        along = box.getDY() if edge in ("west", "east") else box.getDX()
        found[bterm.getName()] = {
            "direction": {"INPUT": "in", "OUTPUT": "out"}.get(bterm.getIoType(), bterm.getIoType().lower()),
            "edge": edge, "layer": box.getTechLayer().getName(),
            "x": (box.xMin() + box.xMax()) / 2 / scale, "y": (box.yMin() + box.yMax()) / 2 / scale,
            "width": along / scale}
    return found


def placed_pins(block):
    """The partitions' pin centres in the top, by instance and pin name."""
    scale = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "rsi_port":
            continue
        for iterm in inst.getITerms():
            box = iterm.getBBox()
            found[(inst.getName(), iterm.getMTerm().getName())] = (
                (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
    if len({name for name, _ in found}) != PARTITIONS:
        raise RuntimeError(f"{len({name for name, _ in found})} partitions in the top, {PARTITIONS} planned")
    return found


def along(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def faces(rules, name):
    for pattern, text in rules:
        match = re.match(pattern, name)
        if match:
            return text.format(*match.groups())
    raise RuntimeError(f"no rule says what {name} faces")


def partition_rows(partition, placed, top):
    rows = []
    for name, pin in partition.items():
        partner, offset = "-", "-"
        prefix = next((key for key in PARTNERS if name.startswith(key)), None)
        if prefix:
            partner = PARTNERS[prefix] + name[len(prefix):]
            if partner not in partition:
                raise RuntimeError(f"{name} has no partner {partner}")
            offset = f"{partition[partner]['y'] - pin['y']:.3f}"
        elif name.startswith("mac_"):
            partner = "mac<k>_" + name[4:]
            shifts = [top[f"mac{k}_{name[4:]}"]["x"] - placed[(f"u_port{k}", name)][0] for k in range(PARTITIONS)]
            offset = f"{max(shifts, key=abs):.3f}"
        rows.append((name, pin, faces(PARTITION_FACES, name), partner, offset))
    return rows


def top_rows(top, placed):
    rows = []
    for name, pin in top.items():
        partner, offset = "-", "-"
        match = re.match(r"mac(\d)_(.*)", name)
        if match:
            partner = f"u_port{match.group(1)}/mac_{match.group(2)}"
        elif name.startswith(("time_in", "scan_in[")):
            partner = f"u_port0/{name}"
        elif name.startswith("scan_out["):
            partner = f"u_port{PARTITIONS - 1}/{name}"
        if partner != "-":
            x, y = placed[tuple(partner.split("/"))]
            offset = f"{(x - pin['x']) if pin['edge'] in ('north', 'south') else (y - pin['y']):.3f}"
        rows.append((name, pin, faces(TOP_FACES, name), partner, offset))
    return rows


def write(path, source, rows):
    rows.sort(key=lambda row: (EDGES.index(row[1]["edge"]), along(row[1], row[1]["edge"]), row[0]))
    with open(path, "w") as out:
        out.write(f"# generated by scripts/handoff_pins.py from {source}; make handoff-pins writes it\n")
        out.write("pin,direction,edge,layer,x_um,y_um,width_um,faces,partner,offset_um\n")
        for name, pin, facing, partner, offset in rows:
            out.write(f"{name},{pin['direction']},{pin['edge']},{pin['layer']},{pin['x']:.3f},{pin['y']:.3f},"
                      f"{pin['width']:.3f},{facing},{partner},{offset}\n")


def main():
    parser = argparse.ArgumentParser(prog="handoff_pins")
    parser.add_argument("--partition", required=True, help="the partition's final database")
    parser.add_argument("--top", required=True, help="the top's final database")
    parser.add_argument("--out", required=True, help="folder for rsi_port_pins.csv and marten_rsi_pins.csv")
    options = parser.parse_args()

    _, partition_block = load(options.partition)
    _, top_block = load(options.top)
    partition = pins(partition_block)
    top = pins(top_block)
    placed = placed_pins(top_block)

    os.makedirs(options.out, exist_ok=True)
    write(os.path.join(options.out, "rsi_port_pins.csv"), "the final databases of rsi_port and marten_rsi",
          partition_rows(partition, placed, top))
    write(os.path.join(options.out, "marten_rsi_pins.csv"), "the final database of marten_rsi",
          top_rows(top, placed))
    print(f"handoff pins: {len(partition)} rsi_port pins, {len(top)} marten_rsi pins")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"handoff pins: {error}")
        print("handoff pins: FAIL")
        sys.exit(1)
