import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()

    kept = []
    macros = 0
    section = None
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if section is None and word in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = word
            if word == "COMPONENTS":
                component_start = len(kept)
                kept.append(None)
            continue
        if section is not None:
            if line.startswith("END " + section):
                if section == "COMPONENTS":
                    kept[component_start] = f"COMPONENTS {macros} ;"
                    kept.append(line)
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and match.group(2) in args.macro:
                    kept.append(line)
                    macros += 1
            continue
        kept.append(line)

    if section is not None:
        sys.exit(f"{args.source}: section {section} has no end")
    if not macros:
        sys.exit(f"{args.source}: no component of the masters {' '.join(args.macro)}")
    if not any(line.startswith("DIEAREA") for line in kept) or not any(line.startswith("PINS") for line in kept):
        sys.exit(f"{args.source}: no DIEAREA or PINS")

    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"{args.out}: {macros} macros kept")


if __name__ == "__main__":
    main()
