"""Compare the wiring of two DEFs of one design, net by net and layer by layer.

Each routing item is a wire (two points or a rectangle on a layer) or a via
(one point and a via name, counted on its cut layer). Items that appear in
only one of the two DEFs are counted as removed or added.
"""
import argparse
import collections
import re
import sys

VIA_CUTS = {f"VIA{n}{n + 1}": f"V{n}" for n in range(1, 9)}


def statements(path):
    text = open(path).read()
    found = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (section, section), text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {section} section")
        for statement in re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M):
            found[(section, statement.split()[1])] = statement
    return found


def items(statement):
    found = set()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
        part = re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHAPE)\b", part)[0]
        part = " ".join(part.replace(";", "").split())
        if part:
            found.add(part)
    return found


def layer_of(item):
    words = item.split()
    vias = [word for word in words[1:] if word in VIA_CUTS or word.startswith("VIA")]
    points = len(re.findall(r"\(", item))
    if "RECT" in words:
        return words[0], "patch"
    if vias and points == 1:
        return VIA_CUTS.get(vias[0], vias[0]), "via"
    return words[0], "wire"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start = statements(args.start)
    final = statements(args.final)
    counts = collections.Counter()
    changed = []
    for key in sorted(set(start) | set(final)):
        before = items(start.get(key, ""))
        after = items(final.get(key, ""))
        if before == after:
            continue
        changed.append(key[1])
        for item in before - after:
            counts[layer_of(item) + ("removed",)] += 1
        for item in after - before:
            counts[layer_of(item) + ("added",)] += 1

    print(f"{len(changed)} nets with changed wiring: {', '.join(changed)}")
    print(f"{'layer':<6} {'kind':<6} {'removed':>8} {'added':>8}")
    for layer, kind in sorted({(layer, kind) for layer, kind, _ in counts}):
        print(f"{layer:<6} {kind:<6} {counts[(layer, kind, 'removed')]:>8} {counts[(layer, kind, 'added')]:>8}")


if __name__ == "__main__":
    main()
