#!/usr/bin/env python3
"""Record where each hand-off file came from, and write the manifest and checksums."""

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import shutil
import subprocess
import sys

FIELDS = ["file", "bytes", "sha256", "generator", "target", "commit", "source", "note"]
OWN_FILES = ["MANIFEST.csv", "SHA256SUMS"]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise HandoffError(f"git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def records_dir(handoff):
    return os.path.normpath(handoff) + ".records"


def relative(path):
    return os.path.relpath(os.path.abspath(path))


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise HandoffError(f"{path} can't be read: {error}")


def check_run_current(run, report, skip=()):
    """Fail unless every input that the run recorded still has the content it read."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise HandoffError(f"{run}/report.json lists no inputs, so its age can't be told")
    changed = []
    for path, digest in sorted(inputs.items()):
        if any(fnmatch.fnmatch(path, pattern) for pattern in skip):
            continue
        if not os.path.isfile(path):
            changed.append(f"{path} (missing)")
        elif sha256(path) != digest:
            changed.append(path)
    if changed:
        listed = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
        raise HandoffError(f"{run} was made from other versions of {len(changed)} inputs, run it again: {listed}")


def record(dest, handoff, generator, target, source="", note="", run=""):
    name = os.path.relpath(dest, handoff)
    entry = {
        "file": name,
        "generator": generator.strip(),
        "target": target.strip(),
        "commit": commit(),
        "source": relative(source) if source else "",
        "note": note.strip(),
        "run": relative(run) if run else "",
    }
    path = os.path.join(records_dir(handoff), name + ".json")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as stream:
        json.dump(entry, stream, indent=1)
    os.replace(path + ".tmp", path)


def copy(source, dest):
    if not os.path.isfile(source):
        raise HandoffError(f"{source} is missing")
    os.makedirs(os.path.dirname(dest), exist_ok=True)
    shutil.copyfile(source, dest + ".tmp")
    os.replace(dest + ".tmp", dest)


def judged_note(entry, digest, runs):
    """Say whether a sign-off run read this very file."""
    notes = []
    for run, report in runs:
        recorded = report.get("inputs", {}).get(entry["source"])
        if recorded is None:
            continue
        if recorded == digest:
            notes.append(f"read as is by {run}")
        else:
            notes.append(f"differs from what {run} read (sha256 {recorded[:12]})")
    return notes


def write(args):
    handoff = args.handoff
    names = [os.path.relpath(path, handoff) for path in args.files]
    runs = [(relative(run), load_report(run)) for run in args.judged]

    # Files that no rule makes any more
    for folder, _, files in os.walk(handoff):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), handoff)
            if name not in names and name not in OWN_FILES:
                os.remove(os.path.join(handoff, name))
                print(f"removed {name}, which no hand-off rule makes")

    rows = []
    first_of = {}
    for name in names:
        path = os.path.join(handoff, name)
        entry_path = os.path.join(records_dir(handoff), name + ".json")
        if not os.path.isfile(path):
            raise HandoffError(f"{path} is missing")
        if not os.path.isfile(entry_path):
            raise HandoffError(f"{name} has no record of its origin ({entry_path})")
        with open(entry_path) as stream:
            entry = json.load(stream)
        if os.path.getmtime(entry_path) < os.path.getmtime(path):
            raise HandoffError(f"{name} is newer than its record, so the record is not of this file")
        digest = sha256(path)
        notes = [entry["note"]] if entry.get("note") else []
        notes += judged_note(entry, digest, runs)
        if digest in first_of:
            notes.append(f"same content as {first_of[digest]}")
        first_of.setdefault(digest, name)
        source = entry["source"] or entry.get("run", "")
        rows.append({
            "file": name,
            "bytes": os.path.getsize(path),
            "sha256": digest,
            "generator": entry["generator"],
            "target": entry["target"],
            "commit": entry["commit"],
            "source": source,
            "note": "; ".join(notes),
        })

    manifest = os.path.join(handoff, "MANIFEST.csv")
    with open(manifest + ".tmp", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(manifest + ".tmp", manifest)

    sums = [(row["sha256"], row["file"]) for row in rows] + [(sha256(manifest), "MANIFEST.csv")]
    with open(os.path.join(handoff, "SHA256SUMS"), "w") as stream:
        for digest, name in sums:
            stream.write(f"{digest}  {name}\n")
    print(f"{manifest}: {len(rows)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    copying = commands.add_parser("copy", help="copy a file into the hand-off and record its origin")
    copying.add_argument("source")
    copying.add_argument("dest")
    copying.add_argument("--handoff", required=True)
    copying.add_argument("--generator", required=True)
    copying.add_argument("--target", required=True)
    copying.add_argument("--note", default="")
    copying.add_argument("--run", default="", help="sign-off run folder that must be of the current inputs")
    copying.add_argument("--skip", action="append", default=[], help="run input not to compare (glob)")

    writing = commands.add_parser("write", help="write MANIFEST.csv and SHA256SUMS")
    writing.add_argument("files", nargs="+")
    writing.add_argument("--handoff", required=True)
    writing.add_argument("--judged", action="append", default=[], help="sign-off run to compare sources with")

    args = parser.parse_args()
    try:
        if args.command == "copy":
            if args.run:
                check_run_current(args.run, load_report(args.run), args.skip)
            copy(args.source, args.dest)
            record(args.dest, args.handoff, args.generator, args.target, args.source, args.note, args.run)
        else:
            write(args)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
