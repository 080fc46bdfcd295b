#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from fnmatch import fnmatch

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

TARGETS = {
    "im2col_slice": {
        "utilization": (0.52, 0.02),
        "keepout_um": 12.0,
        "aspect": 1.2,
        "top_layer": 6,
        "chains": 8,
        "sides": [
            ("north", ["clk", "rst_n", "rd_*", "cfg_*", "ctl_*"]),
            ("south", ["eng_*"]),
            ("west", ["test_mode", "scan_*", "mbist_*"]),
        ],
    },
    "im2col_top": {
        "top_layer": 7,
        "chains": 8,
        "channel_um": 12.0,
        "sides": [
            ("north", ["net_wr_*", "apb_*"]),
            ("south", ["eng*"]),
            ("west", ["test_mode", "scan_*", "tck", "trst_n", "jtag_*"]),
        ],
    },
}

# A level's name is its kind, with the product's suffix for any but release
# 1.x (im2col_top_16 is the top of the 16-column product).
LEVEL_NAME = re.compile(r"(%s)(_\d+)?" % "|".join(TARGETS))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LOCKUP = re.compile(r"^DLLx")
SCAN_FLOP = re.compile(r"^SDFHx")
SPARE = re.compile(r"^spare_")
BUFFER = re.compile(r"^(BUF|HB|INV)")
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def split_level(name):
    match = LEVEL_NAME.fullmatch(name)
    if not match:
        raise ValueError(f"unknown level {name}")
    return match.group(1), match.group(2) or ""


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name][0] = float(words[1])
                    sizes[name][1] = float(words[3])
                elif name and words[:1] == ["CLASS"]:
                    sizes[name][2] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def section(text, keyword):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path, errors="replace").read()
    design = {"path": path}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design["dbu"] = float(units.group(1)) if units else 1000.0
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design["name"] = name.group(1) if name else ""
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = [float(v) / design["dbu"] for v in die.groups()]

    # a row's height is not in the DEF, so it is taken as the pitch of the rows
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x, y, x + count * step))
    heights = sorted({y for _, y, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    design["rows"] = [(x0, y, x1, y + pitch) for x0, y, x1 in rows]

    design["blockages"] = [[float(v) / design["dbu"] for v in match.groups()] for match in re.finditer(
        r"-\s+PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        section(text, "BLOCKAGES"))]

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS")):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", rest)
        status = place.group(1) if place else "UNPLACED"
        location = None
        orient = "N"
        if place and place.group(2) is not None:
            location = (float(place.group(2)) / design["dbu"], float(place.group(3)) / design["dbu"])
            orient = place.group(4)
        components[name] = {"master": master, "status": status, "at": location, "orient": orient}
    design["components"] = components

    pins = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)([^;]*);", section(text, "PINS")):
        name, net, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        at = (float(place.group(2)) / design["dbu"], float(place.group(3)) / design["dbu"]) if place else None
        pins[name] = {"net": net, "at": at}
    design["pins"] = pins

    nets = {}
    top_layer = 0
    for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)([^;]*);", section(text, "NETS")):
        name, connections, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", rest):
            top_layer = max(top_layer, int(layer))
    design["nets"] = nets
    design["wire_top_layer"] = top_layer
    return design


def core_box(design, sizes):
    """The core as the DEF implies it: rows, with the macros and placement
    blockages that stand flush with its edges, since rows are cut under them."""
    if not design["rows"]:
        return design["die"]
    dbu = design["dbu"]
    boxes = [[v / dbu for v in row] for row in design["rows"]] + design["blockages"]
    boxes += [component_box(c, sizes) for c in design["components"].values()
              if c["at"] is not None and is_macro(c["master"], sizes)]
    die = design["die"]
    return [max(die[0], min(b[0] for b in boxes)), max(die[1], min(b[1] for b in boxes)),
            min(die[2], max(b[2] for b in boxes)), min(die[3], max(b[3] for b in boxes))]


def component_box(component, sizes):
    width, height = sizes[component["master"]][:2]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def is_macro(master, sizes):
    return sizes.get(master, [0, 0, ""])[2].startswith(("BLOCK", "PAD", "RING"))


def check_utilization(report, design, sizes, targets):
    target, tolerance = targets["utilization"]
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout = targets["keepout_um"] ** 2
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]][:2]
        if is_macro(component["master"], sizes):
            macro_area += width * height
        elif not PHYSICAL_ONLY.match(component["master"]):
            cell_area += width * height
    free = core_area - macro_area - keepout
    utilization = cell_area / free if free > 0 else float("inf")
    report.item("utilization", abs(utilization - target) <= tolerance + 1e-9,
                f"{100 * utilization:.1f}% of {free:.0f} um2 (core {core_area:.0f}, macros {macro_area:.0f}, "
                f"keep-out {keepout:.0f}), cells {cell_area:.0f} um2 in {os.path.basename(design['path'])}; "
                f"target {100 * target:.0f} +/- {100 * tolerance:.0f}%")


def check_aspect(report, design, targets):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    report.item("aspect_ratio", aspect <= targets["aspect"] + 1e-9,
                f"{width:.2f} x {height:.2f} um, {aspect:.3f} (at most {targets['aspect']})")


def check_keepout(report, design, sizes, targets):
    size = targets["keepout_um"]
    core = core_box(design, sizes)
    keepout = (core[2] - size, core[1], core[2], core[1] + size)
    inside = []
    for name, component in design["components"].items():
        if component["at"] is None:
            continue
        if overlap(component_box(component, sizes), keepout) > 1e-6:
            inside.append(name)
    detail = f"{size:g} x {size:g} um at ({keepout[0]:.2f}, {keepout[1]:.2f})"
    if inside:
        detail += f": {len(inside)} cells inside, first {', '.join(sorted(inside)[:5])}"
    else:
        detail += " is free of cells"
    report.item("keepout", not inside, detail)


def pin_side(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, targets):
    wrong = []
    unplaced = []
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        base = name.split("[")[0]
        for side, patterns in targets["sides"]:
            if any(fnmatch(base, pattern) for pattern in patterns):
                checked += 1
                actual = pin_side(pin["at"], design["die"])
                if actual != side:
                    wrong.append(f"{name} on {actual}, wants {side}")
                break
    detail = f"{checked} pins by edge"
    if wrong:
        detail += f"; {len(wrong)} on the wrong edge: {'; '.join(wrong[:5])}"
    if unplaced:
        detail += f"; {len(unplaced)} unplaced: {', '.join(unplaced[:5])}"
    report.item("pin_sides", not wrong and not unplaced, detail)


def check_slice_macros(report, design, sizes, targets):
    core = core_box(design, sizes)
    macros = [(name, c) for name, c in design["components"].items() if is_macro(c["master"], sizes)]
    if len(macros) != 4:
        report.item("macros", False, f"{len(macros)} macros, expected the four line-buffer macros")
        return
    macros.sort(key=lambda item: item[1]["at"][0] if item[1]["at"] else 0.0)
    faults = []
    tolerance = 1.0
    for index, (name, component) in enumerate(macros):
        if component["at"] is None:
            faults.append(f"{name} unplaced")
            continue
        box = component_box(component, sizes)
        if index < 2:
            if component["orient"] != "FN":
                faults.append(f"{name} in pair A is {ORIENT_NAMES.get(component['orient'], component['orient'])}, wants MY")
            if box[0] - core[0] > tolerance:
                faults.append(f"{name} in pair A stands {box[0] - core[0]:.2f} um off the west edge")
        else:
            if component["orient"] != "N":
                faults.append(f"{name} in pair B is {ORIENT_NAMES.get(component['orient'], component['orient'])}, wants R0")
            if core[2] - box[2] > tolerance:
                faults.append(f"{name} in pair B stands {core[2] - box[2]:.2f} um off the east edge")
            if box[1] < core[1] + targets["keepout_um"] - 1e-6:
                faults.append(f"{name} in pair B reaches into the keep-out")
    report.item("macros", not faults,
                "; ".join(faults) if faults else "pair A MY on the west edge, pair B R0 on the east edge above the keep-out")


def check_top_blocks(report, design, sizes, targets, block):
    core = core_box(design, sizes)
    blocks = sorted(((c["at"][0], name, c) for name, c in design["components"].items()
                     if c["master"] == block and c["at"] is not None))
    faults = []
    if len(blocks) != 4:
        faults.append(f"{len(blocks)} placed slices, expected 4")
    previous_east = core[0]
    for _, name, component in blocks:
        box = component_box(component, sizes)
        if component["orient"] != "N":
            faults.append(f"{name} is {ORIENT_NAMES.get(component['orient'], component['orient'])}, wants R0")
        gap = box[0] - previous_east
        if gap > targets["channel_um"] + 1e-6:
            faults.append(f"channel west of {name} is {gap:.2f} um wide")
        previous_east = box[2]
    report.item("macros", not faults, "; ".join(faults) if faults else
                f"{len(blocks)} slices in R0, channels at most {targets['channel_um']:g} um")


def read_chains(path):
    chains = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) < 3 or not words[0].isdigit():
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    return {k: [name for _, name in sorted(entries)] for k, entries in chains.items()}


def reaches(design, connected, source, target):
    """Whether a driver pin reaches a load pin, through the buffers
    or inverters that placement may have put on the net."""
    nets = [connected.get(source)]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        pins = design["nets"].get(net, [])
        if target in pins:
            return True
        for inst, pin in pins:
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and BUFFER.match(master):
                nets.append(connected.get((inst, "Y")))
    return False


def check_chains(report, design, chain_path, targets, block):
    if not os.path.exists(chain_path):
        report.item("chains", False, f"no chain file {chain_path}")
        return
    chains = read_chains(chain_path)
    components = design["components"]
    connected = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            connected[pin] = net
    faults = []
    lengths = {}
    on_chains = set()
    for k in sorted(chains):
        entries = chains[k]
        missing = [name for name in entries if name not in components]
        if missing:
            faults.append(f"chain {k}: {len(missing)} instances not in the layout, first {missing[0]}")
            continue
        masters = [components[name]["master"] for name in entries]
        lengths[k] = sum(1 for master in masters if SCAN_FLOP.match(master))
        on_chains.update(name for name, master in zip(entries, masters) if SCAN_FLOP.match(master))

        # the blocks' chains come first, and the level's own part ends in a
        # lockup latch, which drives the scan output
        own = [(name, master) for name, master in zip(entries, masters) if master != block]
        if not own or not LOCKUP.match(masters[-1]):
            faults.append(f"chain {k} ends in {entries[-1] if entries else 'nothing'}, not a lockup latch")
        first_own = next((index for index, master in enumerate(masters) if master != block), len(masters))
        if any(master == block for master in masters[first_own:]):
            faults.append(f"chain {k} enters a block after its own segment")

        # every link of the chain is a net in the layout
        previous = ("PIN", f"scan_in[{k}]")
        for name, master in list(zip(entries, masters)) + [("PIN", "")]:
            if name == "PIN":
                pins = (("PIN", f"scan_out[{k}]"),)
            elif master == block:
                pins = ((name, f"scan_in[{k}]"), (name, f"scan_out[{k}]"))
            elif LOCKUP.match(master):
                pins = ((name, "D"), (name, "Q"))
            else:
                pins = ((name, "SI"), (name, "QN"))
            if not reaches(design, connected, previous, pins[0]):
                faults.append(f"chain {k}: {'/'.join(previous)} does not drive {'/'.join(pins[0])}")
                break
            previous = pins[-1]
    if len(chains) != targets["chains"]:
        faults.append(f"{len(chains)} chains, expected {targets['chains']}")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")
    # spare flops wait off the chains for a metal-only change
    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    spares = {name for name in scan_flops if SPARE.match(name)}
    if scan_flops - spares - on_chains:
        unchained = sorted(scan_flops - spares - on_chains)
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    detail = f"{len(chains)} chains, lengths {' '.join(str(lengths[k]) for k in sorted(lengths))}"
    if spares:
        detail += f", {len(spares)} spare flops off the chains"
    report.item("chains", not faults, detail + ("; " + "; ".join(faults) if faults else ", each ending in a lockup latch"))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    return int(match.group(1)) if match else None


def check_layers(report, design, settings, targets):
    found = []
    for path in settings:
        for line in open(path, errors="replace"):
            line = line.split("#", 1)[0]
            for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line) if "set_routing_layers" in line else []:
                found.append((os.path.basename(path), kind, layer_number(low), layer_number(high)))
            match = re.search(r"\b(MIN|MAX)_ROUTING_LAYER\s*[:?+]?=\s*(M\d+)", line)
            if match:
                number = layer_number(match.group(2))
                found.append((os.path.basename(path), match.group(1).lower(), number, number))
    limit = targets["top_layer"]
    faults = []
    if not found:
        faults.append("no routing layer setting found in " + ", ".join(settings or ["(no files)"]))
    for path, kind, low, high in found:
        if low < 1 or high > limit:
            faults.append(f"{path}: {kind} layers M{low}-M{high}")
    if design["wire_top_layer"] > limit:
        faults.append(f"signal wires reach M{design['wire_top_layer']}")
    ranges = sorted({f"{kind} M{low}-M{high}" for _, kind, low, high in found})
    report.item("routing_layers", not faults,
                ("; ".join(faults) if faults else ", ".join(ranges)) + f" (M1 to M{limit} allowed)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (default: 2_floorplan.def beside the placed DEF)")
    parser.add_argument("--chains", help="chain file (default: scan_chains.txt beside the placed DEF)")
    parser.add_argument("--settings", nargs="*", help="flow settings to search for routing layers (default: flow/LEVEL/*.tcl)")
    parser.add_argument("--level", help="default: the DEF's design name")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        level = args.level or design["name"]
        kind, suffix = split_level(level)
        targets = TARGETS[kind]
        block = "im2col_slice" + suffix
        folder = os.path.dirname(args.def_file)
        lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))) + args.lef
        if kind == "im2col_top":
            lefs += glob.glob(os.path.join(folder, "..", block, f"{block}.lef"))
        sizes = read_lef_sizes(lefs)
        unknown = sorted({c["master"] for c in design["components"].values()} - set(sizes))
        if unknown:
            raise ValueError(f"no LEF size for {', '.join(unknown[:5])}")
        floorplan_path = args.floorplan or os.path.join(folder, "2_floorplan.def")
        floorplan = read_def(floorplan_path) if "utilization" in targets else None
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2

    settings = args.settings
    if settings is None:
        settings = sorted(glob.glob(os.path.join("flow", kind, "*.tcl")))

    print(f"checking {args.def_file} as {level}")
    report = Report()
    if floorplan is not None:
        check_utilization(report, floorplan, sizes, targets)
    if "aspect" in targets:
        check_aspect(report, design, targets)
    if "keepout_um" in targets:
        check_keepout(report, design, sizes, targets)
    check_pins(report, design, targets)
    if kind == "im2col_slice":
        check_slice_macros(report, design, sizes, targets)
    else:
        check_top_blocks(report, design, sizes, targets, block)
    check_chains(report, design, args.chains or os.path.join(folder, "scan_chains.txt"), targets, block)
    check_layers(report, design, settings, targets)
    print(f"{report.failed} of the floorplan and scan items failed" if report.failed else "all floorplan and scan items pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
