#!/usr/bin/env python3
"""Collects the hand-off views of every built level into one release folder with a manifest."""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# name, module, build folder under the flow root, stepping
ENTRIES = (
    ("lmu_out_lane", "lmu_out_lane", "lmu_out_lane", "A0"),
    ("lmu_inbound", "lmu_inbound", "lmu_inbound", "A0"),
    ("lmu_top", "lmu_top", "lmu_top", "A0"),
    ("lmu_out_lane-b0", "lmu_out_lane", "b0/lmu_out_lane", "B0"),
    ("lmu_top-b0", "lmu_top", "b0/lmu_top", "B0"),
)

# Repository files that travel with every release
RELEASE_FILES = ("doc/integration.rst", "runs/runs.rst", "runs/signoff.csv")
RELEASE_GLOBS = ("runs/*.rst",)


def wanted_files(module, build, signoff):
    """Hand-off name and source of every file of one level."""
    views = build / "views"
    files = [
        (f"db/{module}.odb", build / "6_final.odb"),
        (f"db/{module}.def", build / "6_final.def"),
        (f"gds/{module}.gds", views / f"{module}.gds"),
        (f"lef/{module}.lef", views / f"{module}.lef"),
        (f"netlist/{module}.v", views / f"{module}.v"),
    ]

    # No timing model of the top is written, so it hands off none.
    if module != "lmu_top":
        files += [(f"lib/{module}_{corner}.lib", views / f"{module}_{corner}.lib") for corner in CORNERS]

    files += [(f"spef/{module}_{corner}.spef", signoff / "parasitics" / f"{corner}.spef") for corner in CORNERS]
    for mode in MODES:
        for corner in CORNERS:
            timing = signoff / "timing" / mode / corner
            files.append((f"sdc/{module}_{mode}_{corner}.sdc", timing / "effective.sdc"))
            files.append((f"reports/timing/{mode}_{corner}_setup.rpt", timing / "setup.rpt"))
            files.append((f"reports/timing/{mode}_{corner}_hold.rpt", timing / "hold.rpt"))
    files += [
        ("reports/signoff.json", signoff / "report.json"),
        ("reports/final.rpt", build / "6_final.rpt"),
    ]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_with_sum(source, target):
    """Copies a file and returns the size and SHA-256 of what was written."""
    target.parent.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 22), b""):
            digest.update(block)
            writer.write(block)
            size += len(block)
    if size != source.stat().st_size:
        raise OSError(f"{source} changed while it was copied")
    return size, digest.hexdigest()


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"HANDOFF FAIL: the commit cannot be read ({error})")
    return commit, bool(status)


def read_report(path, name, errors):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        errors.append(f"{name}: {path} cannot be read ({error})")
        return None
    if report.get("name") != name:
        errors.append(f"{name}: {path} is the sign-off run of {report.get('name')!r}")
    if not report.get("verdict"):
        errors.append(f"{name}: {path} has no verdict")
    return report


def signed_inputs(report, basename):
    """Path and checksum of every input of that name that the sign-off run recorded.

    A B0 run also reads the A0 database that its frozen check starts from,
    so a name can stand more than once."""
    return {path: checksum for path, checksum in report.get("inputs", {}).items() if Path(path).name == basename}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-root", default="build")
    parser.add_argument("--signoff-root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_root = Path(args.flow_root)
    signoff_root = Path(args.signoff_root) if args.signoff_root else flow_root / "signoff"
    out = Path(args.out)
    commit, dirty = git_commit()
    errors = []
    notes = []

    # Levels that are built, and every file each one must bring
    plans = []
    for name, module, folder, stepping in ENTRIES:
        build = flow_root / folder
        signoff = signoff_root / name
        if not (build / "6_final.odb").is_file():
            notes.append(f"{name}: not built ({build}/6_final.odb does not exist), so not handed off")
            continue
        files = wanted_files(module, build, signoff)
        complete = True
        for _, source in files:
            if not source.is_file():
                errors.append(f"{name}: missing {source}")
                complete = False
            elif source.stat().st_size == 0:
                errors.append(f"{name}: empty {source}")
                complete = False
        if complete:
            plans.append((name, module, build, signoff, stepping, files))

    if not plans:
        if not errors:
            errors.append(f"no level under {flow_root} has a final database")
        fail(errors, None)

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []

    for name, module, build, signoff, stepping, files in plans:
        sums = {}
        for handoff_name, source in files:
            size, checksum = copy_with_sum(source, out / name / handoff_name)
            sums[handoff_name] = checksum
            rows.append((name, f"{name}/{handoff_name}", size, checksum, str(source)))

        # Views and sign-off run of this very database
        for view, final in ((f"gds/{module}.gds", "6_final.gds"), (f"netlist/{module}.v", "6_final.v")):
            final_path = build / final
            if not final_path.is_file():
                errors.append(f"{name}: missing {final_path}")
            elif sha256(final_path) != sums[view]:
                errors.append(f"{name}: {build}/views/{Path(view).name} is not a copy of {final_path}; the views are older than the final database")
        report = read_report(signoff / "report.json", name, errors)
        if report is None:
            continue
        for basename, handoff_name in (("6_final.odb", f"db/{module}.odb"), ("6_final.gds", f"gds/{module}.gds")):
            signed = signed_inputs(report, basename)
            if not signed:
                errors.append(f"{name}: the sign-off run {signoff} names no {basename} among its inputs")
            elif sums[handoff_name] not in signed.values():
                listed = ", ".join(f"{path} {checksum[:12]}" for path, checksum in signed.items())
                errors.append(f"{name}: the sign-off run {signoff} was made on another database ({listed}; handed off {sums[handoff_name][:12]})")

        statuses = {}
        for check, result in report.get("checks", {}).items():
            statuses.setdefault(result.get("status", "unknown"), []).append(check)
        counts = ", ".join(f"{len(checks)} {status}" for status, checks in sorted(statuses.items()))
        unpassed = [f"{status}: {' '.join(checks)}" for status, checks in sorted(statuses.items()) if status not in ("pass", "n/a")]
        notes.append(f"{name}: stepping {stepping}, SIGNOFF {report.get('verdict')}, checks {counts}"
                     + (f" ({'; '.join(unpassed)})" if unpassed else "") + f", run {signoff}")
        if module == "lmu_top":
            notes.append(f"{name}: no Liberty view, because the flow writes no timing model of the top; the chip times it from its netlist and SPEF")
        spef_sums = {sums[f"spef/{module}_{corner}.spef"] for corner in CORNERS}
        if len(spef_sums) == 1:
            notes.append(f"{name}: the SS, TT and FF parasitics are one extraction, because the kit has one rule set")

    if any(plan[4] == "B0" for plan in plans):
        notes.append("lmu_inbound: B0 has no change in the inbound partition and takes the A0 entry")

    # Documents and run records at this commit
    release_files = set(RELEASE_FILES)
    for pattern in RELEASE_GLOBS:
        release_files.update(str(path) for path in Path(".").glob(pattern))
    for relative in sorted(release_files):
        source = Path(relative)
        if not source.is_file():
            errors.append(f"release: missing {source}")
            continue
        size, checksum = copy_with_sum(source, out / relative)
        rows.append(("release", relative, size, checksum, relative))

    if errors:
        fail(errors, out)

    # Manifest
    lines = [
        f"# Milano-LMU hand-off {out.name}",
        f"# commit {commit}" + (" with uncommitted changes" if dirty else ""),
        f"# levels from {flow_root}, sign-off runs from {signoff_root}",
    ]
    lines += [f"# {note}" for note in notes]
    lines.append("entry\tfile\tbytes\tsha256\tsource")
    lines += ["\t".join(str(field) for field in row) for row in rows]
    (out / "manifest.tsv").write_text("\n".join(lines) + "\n")

    for note in notes:
        print(note)
    total = sum(row[2] for row in rows)
    print(f"HANDOFF PASS: {len(rows)} files, {total / 1e6:.1f} MB, in {out}, manifest {out}/manifest.tsv")


def fail(errors, out):
    for error in errors:
        print(f"error: {error}")
    if out is not None and out.exists():
        shutil.rmtree(out)
    sys.exit(f"HANDOFF FAIL: {len(errors)} errors, no manifest written")


if __name__ == "__main__":
    main()
