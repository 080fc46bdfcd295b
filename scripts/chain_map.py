#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Connectivity, Netlist, SEQUENTIAL, platform_lefs  # noqa: E402

COLUMNS = ["chain", "position", "element", "partition", "instance", "clock", "flops",
           "first_flop", "last_flop", "polarity", "guards"]
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
LATCH = re.compile(r"^(DLL|DHL)")


class TraceError(Exception):
    pass


class Level:
    def __init__(self, netlist, module, clock_ports, levels):
        self.netlist = netlist
        self.name = module
        self.links = Connectivity(netlist, module)
        self.clock_ports = set(clock_ports)
        self.levels = levels
        self.clock_memo = {}
        self.chain_memo = {}

    def level_of(self, instance):
        master = self.links.masters[instance]
        if master not in self.levels:
            self.levels[master] = Level(self.netlist, master, self.clock_ports, self.levels)
        return self.levels[master]

    # clock ports behind a clock pin, through buffers, clock gates and muxes
    def clock_of(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = frozenset()
        driver = self.links.driver.get(net)
        ports = frozenset()
        if driver is None:
            pass
        elif driver[0] == "port":
            ports = frozenset([driver[1]]) & self.clock_ports
        else:
            instance = driver[0]
            master = self.links.masters[instance]
            if master.startswith("ICG"):
                ports = self.clock_of(self.links.pins[instance]["CLK"])
            elif not self.links.is_block(instance) and not SEQUENTIAL.match(master):
                for pin in self.links.signal_pins(instance, "input"):
                    ports |= self.clock_of(self.links.pins[instance][pin])
        self.clock_memo[net] = ports
        return ports

    def domain(self, instance):
        ports = self.clock_of(self.links.pins[instance].get("CLK"))
        return "+".join(sorted(ports)) or "none"

    # block clock ports seen from this level
    def block_domain(self, instance, inner):
        ports = set()
        for port in inner.split("+"):
            net = self.links.pins[instance].get(port)
            if net is not None:
                ports |= self.clock_of(net)
        return "+".join(sorted(ports)) or "none"

    # scan inputs that a net reaches through buffers and inverters
    def scan_sinks(self, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.links.sinks.get(net, []):
                if instance == "port":
                    if SCAN_OUT.match(pin):
                        found.append((instance, pin, inverted))
                    continue
                master = self.links.masters[instance]
                if self.links.is_block(instance):
                    if SCAN_IN.match(pin):
                        found.append((instance, pin, inverted))
                elif master.startswith("SDF") and pin == "SI":
                    found.append((instance, pin, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append((instance, pin, inverted))
                elif self.links.is_pass_through(instance):
                    outputs = self.links.signal_pins(instance, "output")
                    if outputs:
                        queue.append((self.links.pins[instance][outputs[0]],
                                      inverted ^ self.links.is_inverter(instance)))
        return found

    # elements of chain k from scan_in[k] to scan_out[k]: (kind, path, partition, domain, polarity)
    def chain(self, k):
        if k in self.chain_memo:
            return self.chain_memo[k]
        port = f"scan_in[{k}]"
        if port not in self.netlist.master_pins(self.name):
            raise TraceError(f"{self.name}: no port {port}")
        net = self.links.find(port)
        polarity = 0
        elements = []
        seen = set()
        last = port
        while True:
            found = self.scan_sinks(net)
            if len(found) != 1:
                reached = ", ".join(f"{instance}/{pin}" for instance, pin, _ in found) or "nothing"
                raise TraceError(f"{self.name} chain {k}: after {last} the scan path reaches {reached}")
            instance, pin, inverted = found[0]
            polarity ^= inverted
            if instance == "port":
                if pin != f"scan_out[{k}]":
                    raise TraceError(f"{self.name} chain {k}: ends at {pin}")
                self.chain_memo[k] = (elements, polarity)
                return elements, polarity
            if instance in seen:
                raise TraceError(f"{self.name} chain {k}: loops back to {instance}")
            seen.add(instance)
            pins = self.links.pins[instance]
            if self.links.is_block(instance):
                inner_chain = int(SCAN_IN.match(pin).group(1))
                inner = self.level_of(instance)
                inner_elements, inner_polarity = inner.chain(inner_chain)
                first = True
                for kind, path, partition, domain, element_polarity, _ in inner_elements:
                    if partition == inner.name:
                        partition = instance
                    else:
                        partition = f"{instance}/{partition}"
                    entry = f"{instance}/{pin}" if first else ""
                    elements.append((kind, f"{instance}/{path}", partition,
                                     self.block_domain(instance, domain), polarity ^ element_polarity, entry))
                    first = False
                polarity ^= inner_polarity
                net = pins.get(f"scan_out[{inner_chain}]")
                last = f"{instance}/scan_out[{inner_chain}]"
            elif "QN" in pins or "Q" in pins:
                output = "QN" if "QN" in pins else "Q"
                polarity ^= output == "QN"
                kind = "latch" if LATCH.match(self.links.masters[instance]) else "flop"
                elements.append((kind, instance, self.name, self.domain(instance), polarity, ""))
                net = pins[output]
                last = instance
            else:
                raise TraceError(f"{self.name} chain {k}: {instance} has no output")
            if net is None:
                raise TraceError(f"{self.name} chain {k}: {last} is not connected")

    def chains(self):
        numbers = sorted(int(SCAN_IN.match(port).group(1)) for port in self.links.netlist.master_pins(self.name)
                         if SCAN_IN.match(port))
        if not numbers:
            raise TraceError(f"{self.name}: no scan_in ports")
        return {k: self.chain(k) for k in numbers}


def polarity_name(polarity):
    return "inverted" if polarity else "true"


# rows of the map: scan_in, segments and lockup latches in order, scan_out
def map_rows(level):
    rows = []
    faults = []
    on_chains = set()
    for k, (elements, polarity) in level.chains().items():
        position = 0
        chain_rows = [{"element": "scan_in", "partition": level.name, "instance": f"scan_in[{k}]",
                       "polarity": "true"}]
        segment = None
        flops = 0
        for index, (kind, path, partition, domain, element_polarity, entry) in enumerate(elements):
            if kind == "flop":
                flops += 1
                if segment is not None and (segment["partition"] != partition or segment["clock"] != domain):
                    faults.append(f"chain {k}: {segment['last_flop']} ({segment['partition']}, {segment['clock']}) "
                                  f"feeds {path} ({partition}, {domain}) without a lockup latch")
                    segment = None
                if segment is None:
                    segment = {"element": "segment", "partition": partition, "instance": entry, "clock": domain,
                               "flops": 0, "first_flop": path}
                    chain_rows.append(segment)
                segment["flops"] += 1
                segment["last_flop"] = path
                segment["polarity"] = polarity_name(element_polarity)
                continue
            if segment is not None and segment["clock"] != domain:
                faults.append(f"chain {k}: lockup latch {path} on {domain} after flops on {segment['clock']}")
            segment = None
            following = next((element for element in elements[index + 1:] if element[0] == "flop"), None)
            if following is None:
                guards = f"scan_out[{k}] pin"
            else:
                crossings = []
                if following[2] != partition:
                    crossings.append(f"partition {partition} to {following[2]}")
                if following[3] != domain:
                    crossings.append(f"clock {domain} to {following[3]}")
                guards = " and ".join(crossings) or "no crossing"
            chain_rows.append({"element": "lockup", "partition": partition, "instance": path, "clock": domain,
                               "polarity": polarity_name(element_polarity), "guards": guards})
        chain_rows.append({"element": "scan_out", "partition": level.name, "instance": f"scan_out[{k}]",
                           "flops": flops, "polarity": polarity_name(polarity)})
        on_chains.update(element[1] for element in elements if element[2] == level.name)
        for row in chain_rows:
            row["chain"] = k
            row["position"] = position
            position += 1
            rows.append({column: str(row.get(column, "")) for column in COLUMNS})
    # spare flops for metal-only ECOs stand off the chains with their inputs tied
    scan_flops = {name for name, master in level.links.masters.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    if scan_flops - on_chains:
        faults.append(f"{len(scan_flops - on_chains)} scan flops of {level.name} on no chain, "
                      f"first {sorted(scan_flops - on_chains)[0]}")
    return rows, faults


# the flow's chain file holds this level's part of each chain in order
def compare_chain_file(level, path):
    listed = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            listed.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", "")))
    faults = []
    for k, (elements, _) in level.chains().items():
        traced = []
        for kind, path, partition, *_ in elements:
            name = path.split("/")[0] if partition != level.name else path
            if not traced or traced[-1] != name or partition == level.name:
                traced.append(name)
        names = [name for _, name in sorted(listed.get(k, []))]
        if names != traced:
            at = next((i for i, (a, b) in enumerate(zip(names, traced)) if a != b), min(len(names), len(traced)))
            faults.append(f"chain {k}: chain file and netlist part at entry {at}: "
                          f"{names[at] if at < len(names) else 'end'} against {traced[at] if at < len(traced) else 'end'}")
    for k in sorted(set(listed) - set(level.chains())):
        faults.append(f"chain {k} is in the chain file only")
    return faults


def write_csv(rows, path, source):
    with open(path, "w", newline="") as file:
        file.write(f"# generated by scripts/chain_map.py from the routed netlist {source}; do not edit\n")
        writer = csv.DictWriter(file, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_csv(path):
    with open(path, newline="") as file:
        lines = [line for line in file if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise TraceError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    return list(reader)


def rst_table(lines, header, rows, widths=None, literal=()):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for number, row in enumerate([header] + rows):
        for index, cell in enumerate(row):
            text = f"``{cell}``" if cell and number > 0 and index in literal else cell
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    lines.append("")


def write_rst(rows, path, level_name, source):
    lines = [f".. generated by scripts/chain_map.py from the routed netlist {source}; do not edit", ""]
    title = f"Scan chains of {level_name}"
    lines += [title, "=" * len(title), ""]
    chains = sorted({int(row["chain"]) for row in rows})
    longest = max(int(row["flops"]) for row in rows if row["element"] == "scan_out")
    lines += textwrap.wrap(f"{len(chains)} chains, traced from each ``scan_in`` pin to its ``scan_out`` pin. "
                           f"The longest has {longest} flops, so a pattern is loaded in {longest} shift cycles. "
                           "Polarity is that of the data after an element, against the data at ``scan_in``. "
                           "A clock written as ``clk+pclk`` is the APB branch behind the clock multiplexer, "
                           "which takes ``clk`` during shift.", 79)
    lines.append("")
    summary = []
    for k in chains:
        chain_rows = [row for row in rows if int(row["chain"]) == k]
        summary.append([str(k), chain_rows[0]["instance"], chain_rows[-1]["instance"], chain_rows[-1]["flops"],
                        str(sum(row["element"] == "lockup" for row in chain_rows)), chain_rows[-1]["polarity"]])
    rst_table(lines, ["chain", "scan in", "scan out", "flops", "lockup latches", "scan_out polarity"], summary,
              literal=(1, 2))
    detail = []
    for row in rows:
        if row["element"] == "segment":
            detail.append([row["chain"], row["position"], "segment", row["partition"], row["clock"], row["flops"],
                           f"``{row['first_flop']}`` to ``{row['last_flop']}``", "", row["polarity"]])
        elif row["element"] == "lockup":
            detail.append([row["chain"], row["position"], "lockup latch", row["partition"], row["clock"], "",
                           f"``{row['instance']}``", row["guards"], row["polarity"]])
    rst_table(lines, ["chain", "position", "element", "partition", "clock", "flops", "instances", "guards",
                      "polarity"], detail, [5, 5, 8, 9, 7, 5, 40, 13, 8])
    with open(path, "w") as file:
        file.write("\n".join(lines))


def compare(map_rows_listed, traced):
    faults = []
    by_chain = {}
    for source, rows in (("map", map_rows_listed), ("netlist", traced)):
        for row in rows:
            by_chain.setdefault(row["chain"], {"map": [], "netlist": []})[source].append(row)
    keys = [column for column in COLUMNS if column not in ("chain", "position")]
    for k in sorted(by_chain, key=int):
        listed, found = by_chain[k]["map"], by_chain[k]["netlist"]
        if not listed:
            faults.append(f"chain {k}: in the netlist, not in the map")
            continue
        if not found:
            faults.append(f"chain {k}: in the map, not in the netlist")
            continue
        for position in range(max(len(listed), len(found))):
            a = listed[position] if position < len(listed) else None
            b = found[position] if position < len(found) else None
            if a is None or b is None:
                row = a or b
                faults.append(f"chain {k}, position {position}: {row['element']} {row['partition']} "
                              f"{row['instance'] or row['first_flop']} only in the {'map' if b is None else 'netlist'}")
                continue
            differing = [key for key in keys if a[key] != b[key]]
            if differing:
                detail = "; ".join(f"{key} {a[key] or '-'} in the map, {b[key] or '-'} in the netlist"
                                   for key in differing)
                faults.append(f"chain {k}, position {position} ({b['element']} {b['partition']}): {detail}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the level's routed netlist, then its blocks'")
    parser.add_argument("--top", help="module of the level (default: the one no other instantiates)")
    parser.add_argument("--chains", help="the flow's chain file of the level, compared with the trace")
    parser.add_argument("--csv", help="map to write")
    parser.add_argument("--rst", help="table to write")
    parser.add_argument("--check", metavar="MAP", help="compare MAP with the netlist instead of writing")
    parser.add_argument("--expect-fail", metavar="REGEX", help="the check must fail with a line matching REGEX")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "pclk", "tck"])
    parser.add_argument("--lef", nargs="*", help="cell and macro views (default: the platform's)")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    args = parser.parse_args()

    lines = []
    try:
        for path in args.netlists:
            if not os.path.isfile(path):
                raise TraceError(f"{path} is missing")
        lefs = args.lef if args.lef else platform_lefs(args.platform_dir)
        if not lefs:
            raise TraceError(f"no LEF views in {args.platform_dir}")
        netlist = Netlist(args.netlists, lefs)
        top = args.top
        if top is None:
            used = {master for module in netlist.modules.values() for master, _ in module.instances.values()}
            tops = [name for name in netlist.modules if name not in used]
            if len(tops) != 1:
                raise TraceError(f"level not clear among {', '.join(tops)}: give --top")
            top = tops[0]
        level = Level(netlist, top, args.clock_ports, {})
        level.levels[top] = level
        rows, faults = map_rows(level)
        if args.chains:
            faults += compare_chain_file(level, args.chains)
        source = " and ".join(os.path.basename(os.path.dirname(os.path.abspath(path))) + "/" + os.path.basename(path)
                              for path in args.netlists)
        if args.check:
            faults += compare(read_csv(args.check), rows)
        else:
            if args.csv:
                write_csv(rows, args.csv, source)
            if args.rst:
                write_rst(rows, args.rst, top, source)
        lines += [f"FAULT {fault}" for fault in faults]
        for k in sorted({int(row["chain"]) for row in rows}):
            last = [row for row in rows if int(row["chain"]) == k][-1]
            latches = sum(row["element"] == "lockup" and int(row["chain"]) == k for row in rows)
            lines.append(f"chain {k}: {last['flops']} flops, {latches} lockup latches, output {last['polarity']}")
        verdict = not faults
        name = f"chain map {'check of ' + args.check if args.check else 'of ' + top}"
    except (TraceError, KeyError, SyntaxError, OSError) as error:
        lines.append(f"FAULT {error}")
        verdict = False
        name = f"chain map {'check of ' + args.check if args.check else ''}".strip()

    print("\n".join(lines[:60] + ([f"... {len(lines) - 60} more lines"] if len(lines) > 60 else [])))
    if args.expect_fail:
        pattern = re.compile(args.expect_fail)
        matched = any(pattern.search(line) for line in lines)
        print(f"{name}: {'failed as it must' if not verdict and matched else 'FAIL, expected a fault matching ' + args.expect_fail}")
        sys.exit(0 if not verdict and matched else 1)
    print(f"{name}: {'pass' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
