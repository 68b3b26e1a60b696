#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path


def pairs(values, option):
    result = {}
    for value in values:
        key, separator, rest = value.partition("=")
        if not separator or not key or not rest:
            sys.exit(f"handoff: {option} wants NAME=VALUE, not {value}")
        result[key] = rest
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit("handoff: git cannot name the commit\n" + head.stderr + status.stderr)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


# The run that make signoff leaves for a configuration: its verdict, when it was written, and whether the files
# that it hashed are the ones handed off
def signoff_line(config, candidates, sources, hashes):
    others = []
    for candidate in candidates:
        path = Path(candidate)
        if not path.exists():
            continue
        try:
            report = json.loads(path.read_text())
            verdict = report["verdict"]
            inputs = report["inputs"]
        except (ValueError, KeyError) as error:
            sys.exit(f"handoff: cannot read {path}: {error}")

        # Both top grades may write the same folder, so a report of the other grade is passed over
        named = report.get("name", config)
        if named != config:
            others.append(f"{path} is of {named}")
            continue

        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        shared = [name for name, source in sources.items() if source in inputs]
        differ = [name for name in shared if inputs[sources[name]] != hashes[name]]
        if not shared:
            files = "it hashed none of the files handed off"
        elif differ:
            files = f"{len(differ)} of the {len(shared)} files handed off that it hashed differ: {', '.join(differ)}"
        else:
            files = f"the {len(shared)} files handed off that it hashed are equal"
        return (f"{config}: {path}, SIGNOFF {verdict} (signoff {report.get('version', '?')}), "
                f"written {written:%Y-%m-%d %H:%M} UTC; {files}")
    looked = ", ".join(candidates) + "".join(f"; {other}" for other in others)
    return f"{config}: no sign-off report in this build (looked for {looked})"


# The verdict of a project check over handed-off files, unless those files are newer than its log
def check_line(name, entry, copies):
    log, *judged = entry.split(",")
    path = Path(log)
    if not path.exists():
        return f"{name}: not run in this build"
    verdicts = [line for line in path.read_text().splitlines() if line.startswith("CHECK ")]
    if not verdicts:
        return f"{name}: {log} holds no verdict"
    newer = [file for file in judged if Path(copies[file]).stat().st_mtime > path.stat().st_mtime]
    if newer:
        return f"{name}: {log} is older than {', '.join(newer)}, so it does not judge them"
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return f"{name}: {verdicts[-1]} ({log}, written {written:%Y-%m-%d %H:%M} UTC)"


def main():
    parser = argparse.ArgumentParser(description="Copy the finished views into the hand-off folder and write its manifest.")
    parser.add_argument("--dir", required=True, help="the hand-off folder, emptied first")
    parser.add_argument("--copy", action="append", default=[], metavar="FILE=SOURCE",
                        help="file of the folder and the build file that it is copied from")
    parser.add_argument("--made", action="append", default=[], metavar="FILE=ORIGIN",
                        help="file that another step wrote into the folder, and what it was made from")
    parser.add_argument("--view", action="append", default=[], metavar="FILE=SDC,SPEF",
                        help="timing view and the SDC and parasitics of its session")
    parser.add_argument("--signoff", action="append", default=[], metavar="CONFIG=REPORT[,REPORT]",
                        help="where the sign-off report of a configuration may stand; the first one that names "
                             "the configuration counts")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=LOG,FILE[,FILE]",
                        help="log of a project check and the handed-off files that it judges")
    parser.add_argument("--manifest", default="MANIFEST")
    args = parser.parse_args()

    folder = Path(args.dir)
    copies = pairs(args.copy, "--copy")
    made = pairs(args.made, "--made")
    views = pairs(args.view, "--view")
    reports = pairs(args.signoff, "--signoff")
    checks = pairs(args.check, "--check")

    # COPIES
    for name, source in copies.items():
        if not Path(source).is_file():
            sys.exit(f"handoff: {source} is missing")
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    # Every file in the folder must be accounted for, and every file named must be there
    present = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())
    named = set(copies) | set(made)
    if set(present) - named:
        sys.exit(f"handoff: files that nothing names: {', '.join(sorted(set(present) - named))}")
    if named - set(present):
        sys.exit(f"handoff: files missing from {folder}: {', '.join(sorted(named - set(present)))}")
    for name, sources in views.items():
        if any(file not in named for file in [name, *sources.split(",")]):
            sys.exit(f"handoff: the view {name} or its SDC or parasitics are not handed off")
    hashes = {name: sha256(folder / name) for name in present}

    # MANIFEST
    now = datetime.datetime.now(datetime.timezone.utc)
    lines = [
        "Hand-off of vls_lane and vls_top",
        f"commit {commit()}",
        f"written {now:%Y-%m-%d %H:%M} UTC by scripts/handoff.py",
        "",
        "Sign-off",
    ]
    for config, candidates in reports.items():
        lines.append(signoff_line(config, candidates.split(","), copies, hashes))
    lines += ["", "Project checks"]
    for name, entry in checks.items():
        if any(file not in copies for file in entry.split(",")[1:]):
            sys.exit(f"handoff: --check {name} names a file that is not handed off")
        lines.append(check_line(name, entry, copies))
    lines += ["", "Timing views, each written in a session of its own corner"]
    for name, sources in views.items():
        sdc, separator, spef = sources.partition(",")
        if not separator:
            sys.exit(f"handoff: --view wants FILE=SDC,SPEF, not {name}={sources}")
        lines.append(f"{name}: SDC {sdc}, parasitics {spef}")
    lines += ["", "Files (bytes, SHA-256, file, source)"]
    for name in present:
        source = copies.get(name) or made[name]
        lines.append(f"{os.path.getsize(folder / name):>11} {hashes[name]} {name} {source}")
    (folder / args.manifest).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(present)} files in {folder}, manifest {folder / args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
