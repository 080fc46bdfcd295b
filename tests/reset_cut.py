#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = []
    for match in STATEMENT.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append({"cell": cell, "name": name, "pins": pins, "span": match.span(3)})
    return instances


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# reset nets with the level that asserts them: the synchronizers' bypass
# outputs and the block's own rst_n port are active low
def reset_nets(instances, seeds):
    level = dict(seeds)
    fanout = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin not in OUTPUT_PINS:
                fanout.setdefault(net, []).append(instance)
    pending = list(level)
    while pending:
        net = pending.pop()
        for instance in fanout.get(net, []):
            cell = instance["cell"]
            if not (is_buffer(cell) or is_inverter(cell)):
                continue
            output = instance["pins"].get("Y")
            if output is None or output in level:
                continue
            level[output] = 1 - level[net] if is_inverter(cell) else level[net]
            pending.append(output)
    return level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flop", required=True, help="text in the name of the flop whose reset is cut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    seeds = {}
    for instance in instances:
        if instance["name"].endswith("reset_sync.u_bypass"):
            seeds[instance["pins"]["Y"]] = 0
    if not seeds:
        seeds["rst_n"] = 0
    level = reset_nets(instances, seeds)

    flops = [i for i in instances if args.flop in i["name"] and ("D" in i["pins"] or "RESETN" in i["pins"])]
    if len(flops) != 1:
        sys.exit(f"reset cut: {len(flops)} flops match {args.flop}")
    flop = flops[0]

    # asynchronous reset: tie the pin off; synchronous: tie off the reset
    # input of the nearest gate in the D cone
    edits = []
    if "RESETN" in flop["pins"]:
        edits.append((flop, "RESETN", "1'b1"))
    else:
        driver = {}
        for instance in instances:
            for pin, net in instance["pins"].items():
                if pin in OUTPUT_PINS:
                    driver[net] = instance
        # Buffers and inverters that the layout put into the cone count as
        # wire, so a reset gate behind a repair buffer is found at its depth.
        def through_buffers(gate):
            while (is_buffer(gate["cell"]) or is_inverter(gate["cell"])) and gate["pins"].get("A") in driver \
                    and gate["pins"]["A"] not in level:
                gate = driver[gate["pins"]["A"]]
            return gate

        frontier = [flop["pins"]["D"]]
        for _ in range(args.depth):
            gates = [through_buffers(driver[net]) for net in frontier if net in driver]
            gates = [g for g in gates if "CLK" not in g["pins"]]
            for gate in gates:
                for pin, net in gate["pins"].items():
                    if pin not in OUTPUT_PINS and net in level:
                        edits.append((gate, pin, "1'b1" if level[net] == 0 else "1'b0"))
            if edits:
                break
            frontier = [net for g in gates for pin, net in g["pins"].items() if pin not in OUTPUT_PINS]
    if not edits:
        sys.exit(f"reset cut: no reset input found for {flop['name']}")

    # instances are edited from the end of the file, so spans stay valid
    by_instance = {}
    for instance, pin, value in edits:
        by_instance.setdefault(instance["name"], (instance, []))[1].append((pin, value))
    for instance, pins in sorted(by_instance.values(), key=lambda entry: -entry[0]["span"][0]):
        start, end = instance["span"]
        body = text[start:end]
        for pin, value in pins:
            body = body.replace(f".{pin}({instance['pins'][pin]})", f".{pin}({value})")
            print(f"{flop['name']}: {instance['cell']} {instance['name']} pin {pin} tied to {value} "
                  f"(was {instance['pins'][pin]})")
        text = text[:start] + body + text[end:]

    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
