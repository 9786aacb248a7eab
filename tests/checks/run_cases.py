#!/usr/bin/env python3
"""Runs each check on a broken copy of its input and expects it to fail with a given line."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def read_case(path):
    case = {"damage": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(":")
        key, value = key.strip(), value.strip()
        if key == "damage":
            case["damage"].append(value)
        elif key in ("source", "source-file", "source-target", "pass-as", "run", "expect") and key not in case:
            case[key] = value
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
    for key in ("run", "expect"):
        if key not in case:
            raise SystemExit(f"{path}: no '{key}:' line")
    return case


def make_value(make, variable):
    result = subprocess.run(shlex.split(make) + ["-s", f"checks-print-{variable}"],
                            capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise RuntimeError(f"make gives no value for {variable}")
    return value


def chain_member(make, chain, index):
    members = {}
    current = None
    for line in Path(make_value(make, "SCAN_CHAINS")).read_text().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
            members[current] = []
        elif line.startswith("  ") and current is not None:
            members[current].append(line.strip().replace("\\", ""))
    return members[chain][index]


def connect(text, instance, pin, net):
    lines = text.split("\n")
    opening = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\(")
    for start, line in enumerate(lines):
        if opening.match(line):
            break
    else:
        raise RuntimeError(f"no instance {instance} in the netlist")
    for index in range(start, len(lines)):
        changed = re.sub(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}({net})", lines[index], count=1)
        if changed != lines[index]:
            lines[index] = changed
            return "\n".join(lines)
        if lines[index].rstrip().endswith(");"):
            break
    raise RuntimeError(f"{instance} has no pin {pin}")


def damage(make, text, action):
    verb, _, rest = action.partition(" ")
    if verb == "replace" and " => " in rest:
        old, new = rest.split(" => ", 1)
        if old not in text:
            raise RuntimeError(f"'{old}' is not in the input")
        return text.replace(old, new, 1)
    arguments = rest.split()
    if verb == "connect" and len(arguments) == 3:
        instance, pin, net = arguments
        if instance.startswith("chain/"):
            _, chain, index = instance.split("/")
            instance = chain_member(make, int(chain), int(index))
        return connect(text, instance, pin, net)
    if verb == "suffix" and len(arguments) == 2:
        changed, count = re.subn(rf"^(\s*\w+_ASAP7_75t)_{arguments[0]}(\s)", rf"\1_{arguments[1]}\2", text,
                                 flags=re.MULTILINE)
        if not count:
            raise RuntimeError(f"no cell ends in _{arguments[0]}")
        return changed
    if verb == "drop-member" and len(arguments) == 2:
        name = chain_member(make, int(arguments[0]), int(arguments[1]))
        lines = text.split("\n")
        for index, line in enumerate(lines):
            if line.strip().replace("\\", "") == name:
                return "\n".join(lines[:index] + lines[index + 1:])
    raise RuntimeError(f"cannot do '{action}'")


def run_case(make, work, path):
    name = Path(path).stem
    folder = Path(work) / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    case = read_case(path)
    overrides = [f"CHECKS_DIR={folder}"]

    if "source-target" in case:
        target, produced = case["source-target"].split()
        subprocess.run(shlex.split(make) + [target] + overrides, capture_output=True, text=True)
        source = folder / produced
    elif "source" in case:
        source = Path(make_value(make, case["source"]))
    elif "source-file" in case:
        source = Path(case["source-file"])
    else:
        source = None

    if case["damage"]:
        if source is None or not source.is_file():
            raise RuntimeError(f"no input to break at {source}")
        text = source.read_text()
        for action in case["damage"]:
            text = damage(make, text, action)
        copy = folder / f"broken{source.suffix}"
        copy.write_text(text)
        variable, _, prefix = case.get("pass-as", case.get("source", "")).partition(" ")
        if not variable:
            raise RuntimeError("no 'pass-as:' line names the setting for the broken copy")
        overrides.append(f"{variable}={prefix}{copy}")

    command = shlex.split(make) + shlex.split(case["run"]) + overrides
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(" ".join(command) + "\n" + output)
    if result.returncode == 0:
        return f"{name}: the check passed the broken input (log {folder / 'run.log'})"
    if case["expect"] not in output:
        return f"{name}: the check failed without '{case['expect']}' (log {folder / 'run.log'})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True, help="make command that knows the checks")
    parser.add_argument("--work", required=True, help="folder for the broken copies and logs")
    parser.add_argument("cases", nargs="+")
    options = parser.parse_args()

    passed = 0
    failed = 0
    for path in options.cases:
        try:
            problem = run_case(options.make, options.work, path)
        except RuntimeError as error:
            problem = f"{Path(path).stem}: {error}"
        if problem:
            failed += 1
            print(f"FAIL {problem}")
        else:
            passed += 1
            print(f"ok   {Path(path).stem}: fails as expected")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
