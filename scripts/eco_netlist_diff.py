#!/usr/bin/env python3
"""Registers, and the registers and ports that feed each one, of two flat netlists side by side."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
SCAN_PINS = set()
NET = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+\])?")


def nets_of(expression):
    expression = expression.strip().strip("{}")
    found = []
    for token in NET.findall(expression):
        if re.fullmatch(r"\d+'[bdh][0-9a-fA-FxXzZ]+|\d+", token):
            continue
        found.append(token.replace(" ", ""))
    return found


def read_netlist(path):
    """(drivers: net -> (instance, master); inputs: instance -> [nets]; masters: instance -> master)"""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    drivers = {}
    inputs = {}
    masters = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "reg"):
            continue
        if keyword == "input":
            ports.update(name.strip() for name in statement[5:].split(",") if "[" not in name)
            ranged = re.match(r"input\s+\[(\d+):(\d+)\]\s+(\S+)", statement)
            if ranged:
                high, low, name = int(ranged.group(1)), int(ranged.group(2)), ranged.group(3)
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(statement.split()[-1])
            continue
        if keyword == "output":
            continue
        if keyword == "assign":
            left, _, right = statement[6:].partition("=")
            targets = nets_of(left)
            sources = nets_of(right)
            for index, target in enumerate(targets):
                name = f"assign {target}"
                masters[name] = "assign"
                drivers[target] = name
                inputs[name] = sources[index:index + 1] if len(sources) == len(targets) else sources
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"eco_netlist_diff: cannot read '{statement[:80]}'")
        master, instance, connections = match.groups()
        instance = instance.lstrip("\\")
        masters[instance] = master
        inputs[instance] = []
        for pin, expression in CONNECTION.findall(connections):
            nets = nets_of(expression)
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = instance
            elif pin not in ("CLK", "clk") and pin not in SCAN_PINS:
                inputs[instance].extend(nets)
    return drivers, inputs, masters, ports


def sources(netlist):
    """Each register's sources: the registers and input ports behind its inputs."""
    drivers, inputs, masters, ports = netlist
    memo = {}

    def net_sources(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = drivers.get(net)
            if driver is None:
                memo[net] = frozenset([net]) if net in ports else frozenset()
                stack.pop()
                continue
            if SEQUENTIAL.match(masters[driver]):
                memo[net] = frozenset([driver])
                stack.pop()
                continue
            pending = [source for source in inputs[driver] if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for source in inputs[driver]:
                result |= memo[source]
            memo[net] = result
            stack.pop()
        return memo[root]

    result = {}
    for instance, master in masters.items():
        if SEQUENTIAL.match(master):
            found = frozenset()
            for net in inputs[instance]:
                found |= net_sources(net)
            result[instance] = found
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--skip-pins", default="", help="input pins left out of the sources, such as SI,SE")
    options = parser.parse_args()
    SCAN_PINS.update(pin for pin in options.skip_pins.split(",") if pin)

    before = sources(read_netlist(options.before))
    after = sources(read_netlist(options.after))
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    changed = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])

    print(f"registers and macros: {len(before)} before, {len(after)} after")
    print(f"added: {len(added)}")
    for name in added:
        print(f"  {name} <- {len(after[name])} sources")
    print(f"removed: {len(removed)}")
    for name in removed:
        print(f"  {name}")
    print(f"with other sources: {len(changed)}")
    gained = {}
    for name in changed:
        key = (tuple(sorted(after[name] - before[name])), tuple(sorted(before[name] - after[name])))
        gained.setdefault(key, []).append(name)
    for (plus, minus), names in sorted(gained.items(), key=lambda item: -len(item[1])):
        groups = sorted({re.sub(r"\[\d+\].*$", "", name) for name in names})
        shown = ", ".join(list(plus)[:3]) + (f" and {len(plus) - 3} more" if len(plus) > 3 else "")
        lost = ", ".join(list(minus)[:3]) + (f" and {len(minus) - 3} more" if len(minus) > 3 else "")
        print(f"  {len(names)} registers gain [{shown}] and lose [{lost}]: {', '.join(groups)}")


if __name__ == "__main__":
    main()
