#!/usr/bin/env python3
"""Write the design description of a patched copy: the RTL and testbench files, and the bench's include
folder, taken from the copy, everything else as in the base description."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("copy", help="folder of the patched copy, holding rtl/ and tb/")
    parser.add_argument("--prefix", required=True, help="the copy's path from the project root")
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        return f"{args.prefix}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
