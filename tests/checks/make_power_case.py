#!/usr/bin/env python3
"""Writes tests/cases/checks/power_idle_high: three small runs whose idle power is 20% of full load."""

import json
from pathlib import Path

DURATION = 1250000
RUNS = {"workload": (10.0, 0.5, 0.8), "one_lane": (4.0, 0.2, 0.3), "idle": (2.0, 0.0, 0.0)}


def net(name, duty):
    high = round(duty * DURATION)
    return f"({name} (T0 {DURATION - high}) (T1 {high}) (TX 0) (TC {2 * round(duty * 100)}))"


def main():
    root = Path(__file__).resolve().parents[2]
    folder = root / "tests/cases/checks/power_idle_high"
    folder.mkdir(parents=True, exist_ok=True)
    for run, (cells_mw, fifo_duty, context_duty) in RUNS.items():
        watts = cells_mw / 1000.0
        groups = {
            "Sequential": {"internal": watts * 0.5, "switching": 0.0, "leakage": watts * 0.1, "total": watts * 0.6},
            "Combinational": {"internal": watts * 0.2, "switching": watts * 0.1, "leakage": watts * 0.1,
                              "total": watts * 0.4},
            "Clock": {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0},
            "Macro": {"internal": 0.0, "switching": 0.0, "leakage": 0.001, "total": 0.001},
            "Pad": {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0},
        }
        groups["Total"] = {key: sum(group[key] for group in groups.values())
                           for key in ("internal", "switching", "leakage", "total")}
        report = {"layout": str((folder / "layout.def").relative_to(root)), "wires": "estimated from placement", "clock_tree": False,
                  "corner": "TT", "activity": f"{run}.saif", "duration_ps": DURATION, "nets": 100,
                  "pins_annotated": 400, "pins_connected": 400, "lanes": 3, "groups": groups,
                  "macros": [{"name": "u_in_fifo.u_ram.u_macro", "master": "fakeram_256x64"},
                             {"name": "gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro",
                              "master": "fakeregfile_64x64"}]}
        (folder / f"{run}.json").write_text(json.dumps(report, indent=2) + "\n")
        (folder / f"{run}.window").write_text(f"1000000 {1000000 + DURATION}\n")
        saif = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(DESIGN )",
                "(PROGRAM_NAME \"make_power_case.py\")", "(DIVIDER / )", "(TIMESCALE 1 ps)",
                f"(DURATION {DURATION})", "(INSTANCE willamette_etx_tb", "(INSTANCE dut",
                "(NET", net("clk", 0.5), ")",
                "(INSTANCE u_in_fifo\\.u_ram\\.u_macro", "(NET", net("ce_in", fifo_duty), net("clk", 0.5), ")", ")",
                "(INSTANCE gen_lane\\[0\\]\\.u_lane\\.u_coder\\.u_ctx_ram\\.u_macro", "(NET",
                net("ren_in", context_duty), net("wen_in", context_duty), net("rclk", 0.5), ")", ")",
                ")", ")", ")"]
        (folder / f"{run}.saif").write_text("\n".join(saif) + "\n")
        # the bench's busy shares of the loaded lanes, as its log prints them
        loaded = {"workload": range(report["lanes"]), "one_lane": range(1)}.get(run, ())
        cycles = DURATION // 1250
        lines = [f"lane {lane}: busy in {cycles - 1} of the window's {cycles} cycles "
                 f"({100.0 * (cycles - 1) / cycles:.2f}%)" for lane in loaded]
        if lines:
            (folder / f"{run}.bench.log").write_text("\n".join(lines + ["BENCH PASS"]) + "\n")


if __name__ == "__main__":
    main()
