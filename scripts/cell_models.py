#!/usr/bin/env python3

import argparse
import pathlib
import re

VT_SUFFIXES = ("L", "SL")


# The kit ships its models for RVT only. Each module is copied once for each
# Vt, and the primitives that the files share are kept once.
def write_cell_models(stdcell, path):
    primitives, modules = {}, []
    for source in sorted(pathlib.Path(stdcell).glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            modules.append(found.group(0))
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in VT_SUFFIXES:
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text, count=1) + "\n\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's cell models under the names of the Vt flavors that the design uses.")
    parser.add_argument("--stdcell", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_cell_models(args.stdcell, args.out)


if __name__ == "__main__":
    main()
