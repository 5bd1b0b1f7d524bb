#!/usr/bin/env python3
"""Sequential proof that a mutant of the RTL gives the same port values as the RTL, in every cycle.

From reset: the RTL is the reference (gatesyn ref), the mutant is synthesized by gatesyn, and eqcheck
compares them with free registers (mode reset). A second eqcheck run proves the mutant's netlist equal to
the mutant's RTL, so that the claim holds for the RTL.
From zeros: eqcheck has no power-up with every register at zero, and its mode strict (any power-up that is
the same in both) was undecided on mutants 20 and 27. Yosys builds a miter of the two RTL designs with every
register at zero and every unknown a free value of its own in each design, and ABC's dprove decides it.
Exit 0 only when all three runs end equivalent.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))


def standard_libraries(with_srams):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                            ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz")):
            libraries.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}")
    if with_srams:
        libraries += [f"{lib_dir}/fakeram_256x64.lib", f"{lib_dir}/fakeregfile_128x64.lib"]
    return libraries


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        started = time.time()
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp", **(env or {})))
    return result.returncode, time.time() - started


def copy_sources(sources, dest):
    copied = []
    for source in sources:
        target = os.path.join(dest, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(os.path.join(ROOT, source), target)
        copied.append(target)
    return copied


def write_job(path, job):
    with open(path, "w") as handle:
        for key, value in job.items():
            handle.write(f"{key}: {value}\n")


def verdict_line(log):
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    found = re.findall(r"Verdict: (.*)", text)
    return found[-1].strip() if found else "no verdict line"


def zero_start(args, original, mutant, out):
    work = os.path.join(out, "zeros")
    os.makedirs(work)
    script = []
    for label, files in (("gold", original), ("gate", mutant)):
        script += [f"read_slang --top {args.top} " + " ".join(files), f"hierarchy -top {args.top}", "proc",
                   "chformal -remove", "flatten", f"rename {args.top} {label}"]
        script.append("design -stash gold" if label == "gold" else "design -copy-from gold -as gold gold")
    script += ["miter -equiv -flatten gold gate miter", "hierarchy -top miter", "memory_map", "opt_clean"]
    if args.edges == "both":
        script.append("clk2fflogic")
    script += ["setundef -undriven -anyseq", "setundef -anyseq", "techmap", "opt -fast", "dffunmap",
               "abc -g AND", "opt_clean", "setundef -init -zero", "write_aiger -zinit -map miter.map miter.aig"]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    code, seconds = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], os.path.join(work, "yosys.out"), cwd=work)
    if code != 0:
        return ("from zeros", code, seconds, "the miter could not be built (zeros/miter.log)")
    command = ["timeout", str(args.wall), "yosys-abc", "-c",
               "read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; dprove -v"]
    code, more = run(command, os.path.join(out, "zeros.out"), cwd=work)
    text = open(os.path.join(out, "zeros.out"), errors="replace").read()
    if "Networks are equivalent" in text and code == 0:
        return ("from zeros", 0, seconds + more, "EQUIVALENT: ABC's dprove proved the miter's output constant 0")
    if "Networks are not equivalent" in text:
        return ("from zeros", 1, seconds + more, "NOT-EQUIVALENT: " + " ".join(
            line.strip() for line in text.splitlines() if "asserted" in line or "failed" in line)[:300])
    return ("from zeros", 2 if code in (0, 124) else code, seconds + more,
            "INCONCLUSIVE: no verdict" + (" within the time limit" if code == 124 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", required=True, help="unified diff against the RTL, paths from the root")
    parser.add_argument("--top", required=True, help="the boundary module")
    parser.add_argument("--files", required=True, help="list of the boundary's sources, from the root")
    parser.add_argument("--srams", choices=("boxes", "models"), required=True,
                        help="boxes: SRAMs cut out at their pins; models: their behavioural models inside")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1, an input assumption")
    parser.add_argument("--modes", default="reset")
    parser.add_argument("--edges", choices=("rising", "both"), default="rising",
                        help="both: the design has registers on the falling edge too")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="dont_care: where an SRAM model of the RTL reads unknown, the mutant may read anything")
    parser.add_argument("--wall", type=int, required=True, help="time limit of each sequential proof, seconds")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    sources = read_list(os.path.join(ROOT, args.files))
    original = copy_sources(sources, os.path.join(out, "original"))
    mutant = copy_sources(sources, os.path.join(out, "mutant"))
    code, _ = run(["patch", "-p1", "-d", os.path.join(out, "mutant"), "-i", os.path.realpath(args.patch)],
                  os.path.join(out, "patch.log"))
    if code != 0:
        print(f"mutant {args.name}: FAIL, the patch does not apply (patch.log)")
        return 1
    libraries = standard_libraries(args.srams == "boxes")
    lib_words = [word for library in libraries for word in ("--lib", library)]

    # Reference of each design, and the mutant's netlist
    work = os.path.join(out, "proof")
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    for label, files in (("original", original), ("mutant", mutant)):
        code, _ = run(["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, f"{label}.v"), "--all-boxes",
                       "--findings", os.path.join(out, f"{label}_findings.txt")] + lib_words + files,
                      os.path.join(out, f"ref_{label}.log"))
        if code != 0:
            print(f"mutant {args.name}: FAIL, no reference of the {label} (ref_{label}.log)")
            return 1
    file_list = os.path.join(out, "mutant.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(mutant) + "\n")
    synth = os.path.join(out, "synth")
    code, _ = run(["gatesyn", os.path.join(ROOT, "tools/mutant_synth.tcl"), f"top={args.top}", f"files={file_list}",
                   f"out={synth}", f"srams={args.srams}", f"threads={args.threads}"], os.path.join(out, "synth.log"))
    if code != 0:
        print(f"mutant {args.name}: FAIL, synthesis of the mutant failed (synth.log)")
        return 1
    shutil.copy(os.path.join(synth, f"{args.top}.v"), os.path.join(inputs, "net.v"))
    for folder in ("stages", "hints"):
        shutil.copytree(os.path.join(synth, folder), os.path.join(inputs, folder))

    common = {
        "verilog_design1_top": args.top,
        "verilog_design2_top": args.top,
        "liberty_files": "[" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "coarse_cells": "true",
        "golden_x": args.golden_x,
        "clock": f"[{args.clock}]",
        "threads": args.threads,
    }
    if args.const:
        common["constants"] = "{" + ", ".join(item.replace("=", ": ") for item in args.const) + "}"

    results = []
    # The mutant's netlist against the mutant's RTL, register by register as synthesis left them
    job = dict(common, input_paths="\n  - ['in/mutant.v', 'in/mutant.v.boxes']\n  - ['in/net.v', 'in/mutant.v.boxes']",
               mode="replace", reset=f"{{{args.reset}: 0}}", reset_cycles=2, hints="['in/stages', 'in/hints']",
               report_json="netlist.json", log_file="netlist.log", budget_wall_s=args.wall)
    for line in open(os.path.join(synth, "hints", "hints.lec")):
        found = re.match(r"# the job needs (\w+): (\S+)", line)
        if found:
            job[found.group(1)] = found.group(2)
    write_job(os.path.join(work, "netlist.yaml"), job)
    code, seconds = run(["eqcheck", "--config", "netlist.yaml"], os.path.join(out, "netlist.out"), cwd=work)
    results.append(("netlist against the mutant's RTL", code, seconds, verdict_line(os.path.join(out, "netlist.out"))))

    # The mutant's netlist against the original RTL, with free registers
    for mode in args.modes.split(","):
        job = dict(common, input_paths="\n  - ['in/original.v', 'in/original.v.boxes']\n  - ['in/net.v', 'in/original.v.boxes']",
                   mode=mode, registers="free", report_json=f"{mode}.json", log_file=f"{mode}.log",
                   trace_vcd=f"{mode}.vcd", budget_wall_s=args.wall)
        if mode == "reset":
            job["reset"] = f"{{{args.reset}: 0}}"
            job["reset_cycles"] = 1
        write_job(os.path.join(work, f"{mode}.yaml"), job)
        code, seconds = run(["eqcheck", "--config", f"{mode}.yaml"], os.path.join(out, f"{mode}.out"), cwd=work)
        results.append((f"mode {mode}", code, seconds, verdict_line(os.path.join(out, f"{mode}.out"))))

    # From zeros, on the two RTL designs
    results.append(zero_start(args, original, mutant, out))

    summary = {"name": args.name, "top": args.top, "srams": args.srams, "const": args.const, "wall_s": args.wall,
               "golden_x": args.golden_x,
               "runs": [{"run": label, "exit": code, "seconds": round(seconds, 1), "verdict": verdict}
                        for label, code, seconds, verdict in results]}
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    passed = all(code == 0 for _, code, _, _ in results)
    for label, code, seconds, verdict in results:
        print(f"mutant {args.name}: {label}: exit {code} in {seconds:.0f} s: {verdict[:300]}")
    traces = [f for f in os.listdir(work) if f.endswith(".vcd")]
    if traces:
        print(f"mutant {args.name}: traces in {work}: {', '.join(sorted(traces))}")
    print(f"mutant {args.name}: {'PROVED' if passed else 'FAIL'} ({args.top}, SRAMs as {args.srams}"
          f"{', assuming ' + ' '.join(args.const) if args.const else ''})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
