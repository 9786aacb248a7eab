#!/usr/bin/env python3
"""Full-load, one-lane and idle power, with SRAM estimates from enable duty, against the targets."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RUNS = ("workload", "one_lane", "idle")
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
ENABLES = {"fakeregfile_64x64": ("ren_in", "wen_in")}
DEFAULT_ENABLES = ("ce_in",)
# Standard-cell power by the timer's groups
SPLIT = (("clock tree", "Clock"), ("registers", "Sequential"), ("logic", "Combinational"))
# The bench's busy share of each loaded lane over the power window
BUSY = re.compile(r"^lane (\d+): busy in (\d+) of the window's (\d+) cycles \(([0-9.]+)%\)$")
BUSY_RUNS = ("workload", "one_lane")


def read_busy(path):
    """Busy cycles, window cycles and share of each loaded lane, from a bench log."""
    if not path.is_file():
        fail(f"{path} is missing")
    shares = {}
    for line in path.read_text().splitlines():
        match = BUSY.match(line.strip())
        if match:
            shares[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    if not shares:
        fail(f"{path} gives no lane's busy share of the power window")
    return shares


def core_period_ps(path):
    """Period of clk in the design description, in ps."""
    if not path.is_file():
        fail(f"{path} is missing")
    periods = [clock["period_ns"] for clock in json.loads(path.read_text())["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        fail(f"{path} gives clk no single period")
    return round(1000.0 * periods[0])


def fail(message):
    print(f"CHECK FAIL power: {message}")
    sys.exit(1)


def read_enables(path, macros):
    """Time high and unknown of each macro's enable pins, with the file's duration."""
    wanted = {name: ENABLES.get(master, DEFAULT_ENABLES) for name, master in macros.items()}
    found = {}
    duration = None
    stack = []
    with open(path) as activity:
        for line in activity:
            line = line.strip()
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                stack.append("(NET")
            elif line == ")" and stack:
                stack.pop()
            elif len(stack) == 4 and stack[:2] == ["willamette_etx_tb", "dut"] and stack[2] in wanted:
                match = NET.match(line)
                if match and match.group(1) in wanted[stack[2]]:
                    found.setdefault(stack[2], {})[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if duration is None:
        fail(f"{path} has no DURATION")
    for name, pins in wanted.items():
        for pin in pins:
            if pin not in found.get(name, {}):
                fail(f"{path} has no activity of {name}/{pin}")
    return duration, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="folder with RUN.json, RUN.saif and RUN.window of each run")
    parser.add_argument("--targets", default=str(Path(__file__).with_name("targets.toml")))
    parser.add_argument("--design", default="design.json", help="design description, for the core clock's period")
    options = parser.parse_args()
    folder = Path(options.results)
    targets = tomllib.loads(Path(options.targets).read_text())["power"]
    period_ps = core_period_ps(Path(options.design))

    figures = {}
    for run in RUNS:
        for suffix in ("json", "saif", "window"):
            if not (folder / f"{run}.{suffix}").is_file():
                fail(f"{folder / f'{run}.{suffix}'} is missing")
        report = json.loads((folder / f"{run}.json").read_text())
        start, end = (int(value) for value in (folder / f"{run}.window").read_text().split())
        macros = {macro["name"]: macro["master"] for macro in report["macros"]}
        if not macros:
            fail(f"the layout of {run} has no SRAM")
        duration, enables = read_enables(folder / f"{run}.saif", macros)
        # The simulator ends the run at its last event before the window's end
        if not 0 <= end - start - duration < period_ps or report["duration_ps"] != duration:
            fail(f"{run}: activity covers {duration} ps, the bench window {end - start} ps")
        if report["pins_annotated"] < report["pins_connected"]:
            fail(f"{run}: activity on {report['pins_annotated']} of {report['pins_connected']} cell pins")

        groups = report["groups"]
        cell_mw = 1000.0 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
        parts_mw = {part: 1000.0 * (groups["Total"][part] - groups["Macro"][part] - groups["Pad"][part])
                    for part in ("internal", "switching", "leakage")}
        split_mw = {name: 1000.0 * groups[group]["total"] for name, group in SPLIT}
        if abs(sum(split_mw.values()) - cell_mw) > 0.001 * max(cell_mw, 1.0):
            fail(f"{run}: the groups of the power report do not add up to the standard-cell total")

        # SRAM estimate times enable duty; unknown enable time counts as high,
        # and each port of the register file carries half of its figure
        sram_mw = 0.0
        duties = {}
        for name, master in sorted(macros.items()):
            if master not in targets["sram_mw"]:
                fail(f"no SRAM estimate for {master}")
            pins = enables[name]
            duty = sum((high + unknown) / duration for high, unknown in pins.values()) / len(pins)
            high_cycles = sum(high for high, _ in pins.values()) / len(pins) / period_ps
            unknown = sum(unknown for _, unknown in pins.values())
            duties[name] = (master, duty, high_cycles, unknown)
            sram_mw += targets["sram_mw"][master] * duty

        busy = read_busy(folder / f"{run}.bench.log") if run in BUSY_RUNS else {}
        figures[run] = {"busy": busy, "report": report, "cell_mw": cell_mw, "parts_mw": parts_mw, "split_mw": split_mw,
                        "sram_mw": sram_mw, "sram_flat_mw": sum(targets["sram_mw"][master] for master in macros.values()),
                        "cycles": duration / period_ps, "duties": duties}

    layouts = {figures[run]["report"]["layout"] for run in RUNS}
    lanes = {figures[run]["report"]["lanes"] for run in RUNS}
    corners = {figures[run]["report"]["corner"] for run in RUNS}
    if len(layouts) != 1 or len(lanes) != 1 or len(corners) != 1:
        fail("the three runs were not measured on one layout at one corner")
    lanes = lanes.pop()
    first = figures["workload"]["report"]

    print(f"layout: {layouts.pop()}")
    print(f"wires: {first['wires']}; clock tree: {'built' if first['clock_tree'] else 'none (ideal clocks)'}")
    print(f"corner: {corners.pop()}; lanes: {lanes}; activity: gate-level simulation of the bench's window")
    print()
    print("SRAM enable duty (share of core cycles with an enable high)")
    print(f"  {'instance':52s} {'macro':18s} " + " ".join(f"{run:>9s}" for run in RUNS))
    for name in sorted(figures["workload"]["duties"]):
        master = figures["workload"]["duties"][name][0]
        print(f"  {name:52s} {master:18s} " +
              " ".join(f"{100.0 * figures[run]['duties'][name][1]:8.2f}%" for run in RUNS))
    for run in RUNS:
        unknown = sum(entry[3] for entry in figures[run]["duties"].values())
        if unknown:
            print(f"  note: {run} has {unknown} ps of unknown enable, counted as high")
    print()
    print(f"  {'run':9s} {'cycles':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
          f"{'cells mW':>9s} {'SRAM mW':>9s} {'total mW':>9s}")
    for run in RUNS:
        entry = figures[run]
        parts = entry["parts_mw"]
        print(f"  {run:9s} {entry['cycles']:8.0f} {parts['internal']:9.3f} {parts['switching']:9.3f} "
              f"{parts['leakage']:9.3f} {entry['cell_mw']:9.3f} {entry['sram_mw']:9.3f} "
              f"{entry['cell_mw'] + entry['sram_mw']:9.3f}")
    print("  SRAM figures are estimates: the macro's estimate times its enable duty.")
    print(f"  With every enable high they would be {figures['workload']['sram_flat_mw']:.3f} mW, "
          "the flat figure of the IR check.")
    print()

    print("Standard-cell power by group (mW)")
    print(f"  {'run':9s} " + " ".join(f"{name:>11s}" for name, _ in SPLIT) + f" {'cells':>9s}")
    for run in RUNS:
        entry = figures[run]
        print(f"  {run:9s} " + " ".join(f"{entry['split_mw'][name]:11.3f}" for name, _ in SPLIT) +
              f" {entry['cell_mw']:9.3f}")
    print("  clock tree: clock buffers and gates with their nets; registers: flip-flops, clock pins included")
    print()

    print("Spare cells (mW, inside the figures above)")
    for run in RUNS:
        spares = figures[run]["report"].get("spares")
        if spares is None:
            print(f"  {run:9s} not in the power report (a layout measured before the spare islands)")
            continue
        print(f"  {run:9s} {spares['cells']} cells, own power {1000.0 * spares['power_w']:.4f}, "
              f"spare flop clock pins on the clock nets {1000.0 * spares['flop_clock_pins_w']:.4f}")
    print()

    print("Busy share of each loaded lane over the power window (gate-level bench run)")
    for run in BUSY_RUNS:
        for lane, (busy, cycles, share) in sorted(figures[run]["busy"].items()):
            print(f"  {run:9s} lane {lane}: busy in {busy} of {cycles} cycles ({share:.2f}%)")
    if sorted(figures["workload"]["busy"]) != list(range(lanes)):
        fail(f"the workload run loads lanes {sorted(figures['workload']['busy'])}, not all {lanes}")
    print()

    print("Activity annotation (cell pins on signal and clock nets)")
    for run in RUNS:
        report = figures[run]["report"]
        line = (f"  {run:9s} {report['pins_annotated']} of {report['pins_connected']} pins from the simulation "
                f"({100.0 * report['pins_annotated'] / report['pins_connected']:.1f}%)")
        if "annotation" in report:
            counts = ", ".join(f"{source} {count}" for source, count in report["annotation"].items())
            line += f"; the timer's count: {counts}"
        print(line)
    print()

    full_cells = figures["workload"]["cell_mw"]
    full_total = full_cells + figures["workload"]["sram_mw"]
    if full_cells <= 0:
        fail("full-load standard-cell power is zero")
    idle_share = figures["idle"]["cell_mw"] / full_cells
    one_lane_share = (figures["one_lane"]["cell_mw"] + figures["one_lane"]["sram_mw"]) / full_total
    idle_limit = targets["idle_share_max"]
    if str(lanes) not in targets["one_lane_share_max"]:
        fail(f"no one-lane target for {lanes} lanes")
    one_lane_limit = targets["one_lane_share_max"][str(lanes)]

    for run in BUSY_RUNS:
        for lane, (_, _, share) in sorted(figures[run]["busy"].items()):
            print(f"FIGURE power_{run}_lane{lane}_busy_pct {share:.2f}")
    for run in RUNS:
        print(f"FIGURE power_{run}_cells_mw {figures[run]['cell_mw']:.3f}")
        for name, _ in SPLIT:
            print(f"FIGURE power_{run}_{name.replace(' ', '_')}_mw {figures[run]['split_mw'][name]:.3f}")
        print(f"FIGURE power_{run}_sram_mw {figures[run]['sram_mw']:.3f}")
        spares = figures[run]["report"].get("spares")
        if spares is not None:
            print(f"FIGURE power_{run}_spares_mw {1000.0 * (spares['power_w'] + spares['flop_clock_pins_w']):.4f}")
        report = figures[run]["report"]
        print(f"FIGURE power_{run}_annotated_pct {100.0 * report['pins_annotated'] / report['pins_connected']:.1f}")
    print(f"FIGURE power_idle_share_pct {100.0 * idle_share:.1f}")
    print(f"FIGURE power_one_lane_share_pct {100.0 * one_lane_share:.1f}")

    verdicts = []
    for name, share, limit, what in (
            ("idle", idle_share, idle_limit, "idle standard-cell power over full load"),
            ("one lane", one_lane_share, one_lane_limit, f"one lane over full load, SRAMs included, {lanes} lanes")):
        verdict = "PASS" if share <= limit else "FAIL"
        verdicts.append(verdict)
        print(f"{verdict} {name}: {100.0 * share:.1f}% ({what}), limit {100.0 * limit:.0f}%")

    stage = "routed" if first["wires"].startswith("extracted") else \
        "placed" if first["wires"].startswith("estimated") else "synthesized"
    overall = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"CHECK {overall} power: on the {stage} design, SRAMs by estimate")
    sys.exit(0 if overall == "PASS" else 1)


if __name__ == "__main__":
    main()
