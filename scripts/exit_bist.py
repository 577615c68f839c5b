#!/usr/bin/env python3
# ============================================================================
# exit_bist.py : gate-level BIST runs of the final netlists
# ============================================================================
"""Prepare the gate-level bench build and judge the exit BIST runs."""

import argparse
import hashlib
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import SimError  # noqa: E402

MACROS = 34


def digest(path):
    with open(gate_sim.need(path), "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# ----------------------------------------------------------------------------
# Build inputs
# ----------------------------------------------------------------------------

def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.abspath(arguments.out)
    sources = gate_sim.kit_models(work) + gate_sim.sram_models(work)
    sources.append(gate_sim.netlist(arguments.bank_netlist, work, "weaver_bank"))
    sources.append(gate_sim.netlist(arguments.top_netlist, work, "weaver_gc"))

    # A netlist that lacks its module fails here, before the long build
    for module, path in (("weaver_bank", arguments.bank_netlist), ("weaver_gc", arguments.top_netlist)):
        gate_sim.ports(path, module)

    with open(os.path.join(work, "sources.txt"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(work, "netlists.txt"), "w") as handle:
        for module, path in (("weaver_gc", arguments.top_netlist), ("weaver_bank", arguments.bank_netlist)):
            handle.write(f"{module} {os.path.realpath(path)} sha256 {digest(path)}\n")
    print(f"exit_bist: {len(sources)} sources in {work}/sources.txt")


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

def read_log(path):
    """Lines of a run's log, and whether the bench passed it."""
    with open(gate_sim.need(path)) as handle:
        lines = handle.read().splitlines()
    last = [line for line in lines if line and not line.startswith("- ")]
    passed = bool(last) and last[-1] == "BENCH PASS"
    passed &= not any(re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in lines)
    passed &= "- exit 0" in [line.split(" after")[0] for line in lines]
    return lines, passed


def figure(lines, name):
    for line in lines:
        match = re.match(rf"FIGURE {name} (\d+)$", line)
        if match:
            return int(match.group(1))
    return None


def reported_failures(lines):
    """{macro: (address, path)} from the planted run's BIST FAIL lines."""
    found = {}
    for line in lines:
        match = re.match(r"BIST FAIL macro (\d+) (\S+) address (\d+) ", line)
        if match:
            found[int(match.group(1))] = (int(match.group(3)), match.group(2))
    return found


def read_map(path):
    """{BIST index: netlist instance} from the hand-off macro map."""
    found = {}
    with open(gate_sim.need(path)) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#") and words[0].isdigit():
                found[int(words[0])] = words[1]
    if sorted(found) != list(range(MACROS)):
        raise SimError(f"{path}: expected BIST indices 0 to {MACROS - 1}")
    return found


def same_instance(first, second):
    """Paths compared as the fault models do, with '/' and '.' alike."""
    return re.sub(r"[/\\ ]", ".", first).strip(".") == re.sub(r"[/\\ ]", ".", second).strip(".")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def check(arguments):
    problems = []
    macro_map = read_map(arguments.macro_map)
    planted = []
    for entry in arguments.faults:
        fields = entry.split(":")
        if len(fields) != 4:
            raise SimError(f"fault {entry} is not PATH:ADDRESS:BIT:VALUE")
        planted.append((fields[0], int(fields[1])))
    expected = {}
    for entry in arguments.expect:
        fields = entry.split(":")
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            raise SimError(f"expectation {entry} is not MACRO:ADDRESS")
        expected[int(fields[0])] = int(fields[1])

    # The expectation must name the planted macros through the netlists' map
    for macro, address in sorted(expected.items()):
        if macro >= MACROS:
            raise SimError(f"expectation names macro {macro}, beyond the {MACROS} macros")
        if not any(same_instance(macro_map[macro], path) and address == planted_address
                   for path, planted_address in planted):
            problems.append(f"expected macro {macro} ({macro_map[macro]}) address {address} "
                            f"is not a planted fault")

    with open(gate_sim.need(arguments.netlists)) as handle:
        for line in handle:
            print(f"EXIT BIST netlist {line.strip()}")

    cycles = {}
    for label, path in arguments.clean:
        lines, passed = read_log(path)
        cycles[label] = figure(lines, "bist_cycles")
        print(f"EXIT BIST {label:12s} +test=bist         {'PASS' if passed else 'FAIL'}  "
              f"bist_cycles {cycles[label]}  run cycles {figure(lines, 'cycles')}")
        if not passed:
            problems.append(f"{label}: +test=bist did not pass, see {path}")
        if cycles[label] is None:
            problems.append(f"{label}: +test=bist printed no bist_cycles")
    values = set(cycles.values())
    if len(values) > 1:
        problems.append("march cycles differ: " + ", ".join(f"{label} {value}" for label, value in cycles.items()))

    for label, path in arguments.planted:
        lines, passed = read_log(path)
        found = reported_failures(lines)
        print(f"EXIT BIST {label:12s} +test=bist_planted {'PASS' if passed else 'FAIL'}  "
              f"bist_cycles {figure(lines, 'bist_cycles')}")
        if not passed:
            problems.append(f"{label}: +test=bist_planted did not pass, see {path}")
        for macro, (address, path_name) in sorted(found.items()):
            print(f"EXIT BIST {label:12s} reported macro {macro:2d} {macro_map[macro]:28s} address {address}")
        for macro, address in sorted(expected.items()):
            if macro not in found:
                problems.append(f"{label}: macro {macro} ({macro_map[macro]}) not reported as failing")
            elif found[macro][0] != address:
                problems.append(f"{label}: macro {macro} ({macro_map[macro]}) reported at address "
                                f"{found[macro][0]}, expected {address}")
        for macro in sorted(set(found) - set(expected)):
            problems.append(f"{label}: macro {macro} ({macro_map[macro]}) reported as failing, "
                            f"expected to pass")

    for problem in problems:
        print(f"EXIT BIST miss: {problem}")
    if problems:
        print(f"EXIT BIST FAIL: {len(problems)} misses")
        return 1
    print(f"EXIT BIST PASS: march {values.pop()} cycles in every run, "
          f"{len(expected)} planted faults reported by macro and address")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def pair(text):
    label, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError(f"{text} is not LABEL=LOG")
    return label, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    build = commands.add_parser("prepare")
    build.add_argument("--top-netlist", required=True)
    build.add_argument("--bank-netlist", required=True)
    build.add_argument("--out", required=True)

    verdict = commands.add_parser("check")
    verdict.add_argument("--clean", type=pair, action="append", default=[], help="LABEL=LOG of +test=bist")
    verdict.add_argument("--planted", type=pair, action="append", default=[],
                         help="LABEL=LOG of +test=bist_planted")
    verdict.add_argument("--faults", nargs="+", required=True)
    verdict.add_argument("--expect", nargs="+", required=True)
    verdict.add_argument("--macro-map", required=True)
    verdict.add_argument("--netlists", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (SimError, OSError, ValueError) as error:
        print(f"EXIT BIST FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
