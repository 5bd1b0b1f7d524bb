#!/usr/bin/env python3
"""Write a speed grade's SDCs, one file for each mode of a sign-off configuration.

Each mode of a configuration names its constraint sources and gives the grade's parameters (the clock period
and the port budgets) as the mode's variables. Sign-off sets those variables itself; synthesis, the layout
flow, the stage reports and the hand-off read one file per mode, which this script writes: the variables
as Tcl 'set' lines, then the text of the mode's sources. The files are build results, written with a header
that names this script and the configuration.

    python3 scripts/grade_sdc.py signoff/gisors_cabac_900.toml --out build/constraints/gisors_cabac_900

A mode file keeps the name of its last source, so a source that reads another beside it (the north-off mode
reads the functional mode's file) finds the grade's copy in the same folder. A configuration that includes
another takes the included one's modes, as sign-off does.
"""
import argparse
import os
import sys
import tomllib


def load_modes(path, seen=()):
    if path in seen:
        sys.exit(f"grade_sdc: {path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = []
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        with open(include, "rb") as handle:
            if "mode" in tomllib.load(handle):
                modes += load_modes(include, seen + (path,))
    modes += config.get("mode", [])
    return modes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("config", help="sign-off configuration, from the project's root")
    parser.add_argument("--out", required=True, help="folder for the mode files")
    args = parser.parse_args()

    modes = load_modes(args.config)
    if not modes:
        sys.exit(f"grade_sdc: {args.config} has no [[mode]]")
    os.makedirs(args.out, exist_ok=True)
    names = set()
    for mode in modes:
        sources = mode.get("sdc", [])
        if not sources:
            sys.exit(f"grade_sdc: mode {mode.get('name')} of {args.config} names no SDC")
        name = os.path.basename(sources[-1])
        if name in names:
            sys.exit(f"grade_sdc: two modes of {args.config} end in {name}")
        names.add(name)
        lines = [f"# Written by scripts/grade_sdc.py from {args.config}, mode {mode['name']}: do not edit",
                 f"# Sources: {' '.join(sources)}"]
        for key, value in mode.get("vars", {}).items():
            if not str(value).replace(".", "", 1).isdigit():
                sys.exit(f"grade_sdc: mode {mode['name']} of {args.config}: {key} = {value!r} is not a number")
            lines.append(f"set {key} {value}")
        text = "\n".join(lines) + "\n"
        for source in sources:
            with open(source) as handle:
                text += f"\n# ---- {source}\n" + handle.read()
        target = os.path.join(args.out, name)
        if not os.path.exists(target) or open(target).read() != text:
            with open(target + ".tmp", "w") as handle:
                handle.write(text)
            os.replace(target + ".tmp", target)
        print(f"grade_sdc: {target} ({mode['name']})")


if __name__ == "__main__":
    main()
