"""Put the routing of the touched nets into the edited layout's DEF.

Every other statement of the edited DEF is kept as it is, so the wiring of
untouched nets stays byte for byte that of the routed database.
"""
import argparse
import re
import sys


def net_statements(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    statements = {}
    for statement in re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M):
        name = statement.split()[1]
        if name in statements:
            sys.exit(f"{path}: net {name} twice")
        statements[name] = statement
    if len(statements) != int(match.group(1)):
        sys.exit(f"{path}: {len(statements)} nets read, the section says {match.group(1)}")
    return match, statements


def pins(statement):
    head = re.split(r"\n\s*\+ ", statement)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = open(args.nets).read().split()
    edited_text = open(args.edited).read()
    edited_match, edited = net_statements(edited_text, args.edited)
    _, routed = net_statements(open(args.routed).read(), args.routed)

    # SPLICE
    section = edited_match.group(2)
    for name in touched:
        if name not in edited or name not in routed:
            sys.exit(f"net {name} is missing from the edited or the routed DEF")
        if pins(edited[name]) != pins(routed[name]):
            sys.exit(f"net {name} has other pins in the routed DEF")
        if "+ ROUTED" in edited[name]:
            sys.exit(f"net {name} still has wiring in the edited DEF")
        if "+ ROUTED" not in routed[name]:
            sys.exit(f"net {name} was not routed")
        section = section.replace(edited[name], routed[name], 1)
        print(f"SPLICE {name}: {routed[name].count(' NEW ') + 1} wire and via items")

    text = edited_text[:edited_match.start(2)] + section + edited_text[edited_match.end(2):]
    _, spliced = net_statements(text, args.out)
    changed = sorted(name for name in spliced if spliced[name] != edited[name])
    if changed != sorted(touched):
        sys.exit(f"the splice changed {', '.join(changed)}, not the touched nets")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"SPLICE {len(touched)} nets routed into {args.out}, {len(spliced) - len(touched)} kept")


if __name__ == "__main__":
    main()
