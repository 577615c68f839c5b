#!/usr/bin/env python3
# ============================================================================
# drc_partition_memories.py : kit rules with nested memory pins drawn
# ============================================================================

"""The top's sign-off drc check draws the LEF pins of the kit's memories only
where the top's own database places them. Inside a partition the memories
stay empty cells, so the partition's vias onto their M4 supply pins stand
alone and read as M4.W.3. This check draws every kit memory's LEF pins into
a copy of the GDS and runs the named rules of the flow's KLayout deck on
the whole die, with the rules and the layers they need taken from the
installed deck at run time. Any marker fails it."""

import argparse
import os
import re
import subprocess
import sys
from xml.etree import ElementTree

import klayout.db as kdb

# GDS layers of the routing metals in the platform's layer map
METAL_LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
MEMORIES = ("fakeram7_64x28", "fakeram_256x128", "fakeram7_64x256")


def draw_memory_pins(source, target, lef_dir):
    layout = kdb.Layout()
    layout.read(source)
    drawn = {}
    for name in MEMORIES:
        cell = layout.cell(name)
        if cell is None:
            continue
        with open(os.path.join(lef_dir, name + ".lef")) as channel:
            text = channel.read()
        count = 0
        for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
            layer = None
            for line in pin.group(2).splitlines():
                match = re.match(r"\s*LAYER\s+(\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match and layer in METAL_LAYERS:
                    box = kdb.DBox(*map(float, match.groups()))
                    cell.shapes(layout.layer(*METAL_LAYERS[layer])).insert(box)
                    count += 1
        drawn[name] = count
    layout.write(target)
    return drawn


def rule_deck(deck_path, rules, threads):
    """The deck's lines that the named rules need, in the deck's order."""
    with open(deck_path) as channel:
        text = channel.read()
    body = text.split("<text>", 1)[1].split("</text>", 1)[0]
    lines = body.splitlines()

    assignments = {}
    for index, line in enumerate(lines):
        match = re.match(r"^\s*([a-z_]\w*)\s*=\s*(.+)$", line)
        if match:
            assignments.setdefault(match.group(1), []).append(index)

    wanted = set()
    outputs = []
    for rule in rules:
        found = [i for i, line in enumerate(lines) if re.search(r'\.output\("%s"' % re.escape(rule), line)]
        if not found:
            sys.exit(f"drc_partition_memories: rule {rule} is not in {deck_path}")
        outputs.extend(found)

    pending = list(outputs)
    while pending:
        index = pending.pop()
        if index in wanted:
            continue
        wanted.add(index)
        for name in set(re.findall(r"\b([a-z_]\w*)\b", lines[index])):
            for source in assignments.get(name, []):
                if source < index and source not in wanted:
                    pending.append(source)

    header = [
        "source($in_gds)",
        'report("kit rules with nested memory pins", $report_file)',
        "flat",
        f"threads({threads})",
    ]
    return "\n".join(header + [lines[i] for i in sorted(wanted)]) + "\n"


def count_markers(report):
    counts = {}
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.find("category").text.strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", default="M4.W.3")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-pins", action="store_true",
                        help="leave the memories empty, as the sign-off check sees them")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    deck = os.path.join(platform, "drc", "asap7.lydrc")
    for path in (args.gds, deck):
        if not os.path.isfile(path):
            sys.exit(f"drc_partition_memories: {path} is missing")
    # KLayout reads the report's path from the deck's own folder.
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    gds = os.path.join(args.out, "with_memory_pins.gds")
    if args.no_pins:
        gds = args.gds
        print("memory pins: not drawn")
    else:
        drawn = draw_memory_pins(args.gds, gds, os.path.join(platform, "lef"))
        if not drawn:
            sys.exit("drc_partition_memories: no kit memory cell in the GDS")
        for name, count in sorted(drawn.items()):
            print(f"memory pins: {name} {count} shapes")

    rules = args.rules.split(",")
    deck_copy = os.path.join(args.out, "rules.drc")
    with open(deck_copy, "w") as channel:
        channel.write(rule_deck(deck, rules, args.threads))
    report = os.path.join(args.out, "markers.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", deck_copy, "-rd", f"in_gds={gds}",
                          "-rd", f"report_file={report}"], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(report):
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit("drc_partition_memories: the deck did not run")

    counts = count_markers(report)
    total = 0
    for rule in rules:
        number = counts.get(rule, 0)
        total += number
        print(f"{rule}: {number} markers")
    print(f"DRC PARTITION MEMORIES {'PASS' if total == 0 else 'FAIL'}: {total} markers "
          f"in {', '.join(rules)} over the whole die")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
