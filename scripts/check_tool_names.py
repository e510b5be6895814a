#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Fail when a tracked file outside tools/ names one of the team's tools "
                    "or the make variable that tools/ sets for it.")
    parser.add_argument("--tools", default="tools", help="folder of the tool files")
    parser.add_argument("--fill-case", nargs=2, metavar=("TEMPLATE", "FOLDER"),
                        help="write one bad case for each tool from TEMPLATE, with the tool and its variable filled in")
    parser.add_argument("files", nargs="*", help="files to read instead of every tracked file outside tools/")
    return parser.parse_args()


# TOOLS AND THEIR VARIABLES
# The tool names come from the versions table of tools/README.rst, and the
# variables from the assignments in tools/*.mk whose value runs one of them.
def read_tools(folder):
    text = (folder / "README.rst").read_text()
    section = re.search(r"^Versions\n-+\n(.*?)^\S[^\n]*\n-+\n", text, flags=re.M | re.S)
    if not section:
        sys.exit(f"check_tool_names: no Versions section in {folder}/README.rst")
    lines = section.group(1).splitlines()
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) != 3:
        sys.exit(f"check_tool_names: the Versions table of {folder}/README.rst does not parse")
    names = [line.split()[0].lower() for line in lines[rules[1] + 1:rules[2]] if line.strip()]
    if not names:
        sys.exit(f"check_tool_names: the Versions table of {folder}/README.rst lists no tool")

    variables = {}
    for make_file in sorted(folder.glob("*.mk")):
        for variable, value in re.findall(r"^([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(\S+)", make_file.read_text(), flags=re.M):
            if Path(value).name.lower() in names:
                variables[variable] = Path(value).name.lower()
    missing = sorted(set(names) - set(variables.values()))
    if missing:
        sys.exit(f"check_tool_names: no make variable in {folder}/*.mk runs {', '.join(missing)}")
    return names, variables


# A checkout without git history is read as a folder tree, less the build
# folder and links.
def tracked_files(tools_folder):
    prefix = tools_folder.as_posix().rstrip("/") + "/"
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode()
        names = [name for name in listing.split("\0") if name]
        source = "git ls-files"
    except (OSError, subprocess.CalledProcessError):
        names = []
        for path in sorted(Path(".").rglob("*")):
            parts = path.parts
            if parts[0] in ("build", ".git") or any(parent.is_symlink() for parent in path.parents if parent != Path(".")):
                continue
            if path.is_file() and not path.is_symlink():
                names.append(path.as_posix())
        source = "the folder tree"
    return [Path(name) for name in names if not name.startswith(prefix)], source


def findings_in(path, names, variables):
    found = []
    for name in names:
        if name in path.as_posix().lower():
            found.append(f"{path}: the path names {name}")
    data = path.read_bytes()
    lowered = data.lower()
    patterns = [(name, re.compile(re.escape(name.encode()))) for name in names]
    patterns += [(f"the variable {variable}", re.compile(rb"\b" + re.escape(variable.encode()) + rb"\b"))
                 for variable in variables]
    for label, pattern in patterns:
        haystack = data if label.startswith("the variable") else lowered
        for match in pattern.finditer(haystack):
            line = data.count(b"\n", 0, match.start()) + 1
            found.append(f"{path}:{line}: names {label}")
    return found


def fill_case(template, folder, variables):
    text = Path(template).read_text()
    for placeholder in ("@TOOL_VARIABLE@", "@TOOL@", "@Tool@"):
        if placeholder not in text:
            sys.exit(f"check_tool_names: {template} has no {placeholder}")
    Path(folder).mkdir(parents=True, exist_ok=True)
    for number, (variable, name) in enumerate(sorted(variables.items()), start=1):
        filled = text.replace("@TOOL_VARIABLE@", variable).replace("@TOOL@", name).replace("@Tool@", name.capitalize())
        (Path(folder) / f"case_{number}{Path(template).suffix}").write_text(filled)


def main():
    args = parse_arguments()
    tools_folder = Path(args.tools)
    names, variables = read_tools(tools_folder)
    if args.fill_case:
        fill_case(*args.fill_case, variables)
        return 0

    if args.files:
        files, source = [Path(name) for name in args.files], "the command line"
    else:
        files, source = tracked_files(tools_folder)
    if not files:
        sys.exit("check_tool_names: no file to read")
    findings = []
    for path in files:
        if not path.is_file():
            sys.exit(f"check_tool_names: {path} cannot be read")
        findings += findings_in(path, names, variables)

    for finding in findings:
        print(f"FAIL {finding}")
    verdict = "FAIL" if findings else "PASS"
    print(f"TOOL NAMES {verdict}: {len(files)} files from {source} read for {len(names)} tools "
          f"and {len(variables)} make variables, {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
