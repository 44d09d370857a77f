# Provenance of the hand-off set: manifest.py sources|write --handoff DIR --lane DIR --top DIR --lane-run DIR --top-run DIR
import argparse
import datetime
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("sif_lane", "sif")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")


def fail(message):
    print(f"FAIL handoff manifest: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def read_run(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"no sign-off report {report}")
    try:
        data = json.loads(report.read_text())
        return {"folder": folder, "name": data["name"], "verdict": data["verdict"], "inputs": data["inputs"],
                "open": [f"{name} {check['status']}" for name, check in data["checks"].items()
                         if check["status"] not in ("pass", "n/a")],
                "written": stamp(report)}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read {report}: {error}")


def mode_constraints(root, config):
    modes = {mode["name"]: mode["sdc"] for mode in tomllib.loads((root / config).read_text())["mode"]}
    missing = [mode for mode in MODES if mode not in modes]
    if missing:
        fail(f"{config} has no mode {', '.join(missing)}")
    return {mode: modes[mode] for mode in MODES}


# A file that a run read must be the file that it read. Sign-off names the
# files of a level by their place in build/, so a level's folder stands for
# build/LEVEL whatever it is called here.
def check_against_runs(key, sha, runs, origin):
    readers = []
    for run in runs:
        if key in run["inputs"]:
            if run["inputs"][key] != sha:
                fail(f"{origin} is not the {key} that {run['folder']} read")
            readers.append(run)
    return readers


def sources(options, runs):
    root = Path(options.root)
    constraints = sorted({path for files in mode_constraints(root, options.config).values() for path in files})
    top_run = runs["sif"]
    for path in constraints:
        if path not in top_run["inputs"]:
            fail(f"{top_run['folder']} read no {path}")
        if not (root / path).is_file():
            fail(f"missing {root / path}")
        check_against_runs(path, digest(root / path), [top_run], root / path)
    return constraints


# Hand-off name, source in the level's folder, and the stage log that wrote it.
# The ECO streams in a folder of its own, and an abstract with antenna data is
# written by make without a log.
def views(level, folder, lef_suffix):
    stream_log = "stream/logs/stream.log" if (folder / "stream/logs/stream.log").is_file() else "logs/stream.log"
    rows = [(f"{level}.gds", "final.gds", stream_log),
            (f"{level}.lef", f"{level}{lef_suffix}.lef", None if lef_suffix else "logs/views_abstract.log")]
    rows += [(f"{level}_{corner}.lib", f"{level}_{corner}.lib", f"logs/views_{corner}.log") for corner in CORNERS]
    rows.append((f"{level}.v", "final.v", "logs/finish.log"))
    rows += [(f"{level}_{corner}.spef", f"{level}_{corner}.spef", f"logs/views_{corner}.log") for corner in CORNERS]
    return rows


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def write(options, runs):
    root = Path(options.root)
    handoff = Path(options.handoff)
    folders = {"sif_lane": Path(options.lane), "sif": Path(options.top)}
    built = {"sif_lane": "sif_lane", "sif": options.top_level}
    constraints = sources(options, runs)
    mode_files = mode_constraints(root, options.config)
    every_run = list(runs.values())

    # Databases the views come from
    databases = []
    for level in LEVELS:
        source = folders[level] / "final.odb"
        if not source.is_file():
            fail(f"missing {source}")
        sha = digest(source)
        readers = check_against_runs(f"build/{built[level]}/final.odb", sha, every_run, source)
        if runs[level] not in readers:
            fail(f"{runs[level]['folder']} did not read {source}")
        databases.append((level, source, sha))

    # Views
    # Every view of a level is written after its final database, so an older
    # one was made from a database that has since been replaced. The plain
    # abstract under an annotated one counts too.
    rows = []
    for level in LEVELS:
        database = folders[level] / "final.odb"
        for name, source_name, log_name in views(level, folders[level], options.lef_suffix):
            path = handoff / name
            source = folders[level] / source_name
            if not path.is_file():
                fail(f"missing {path}")
            bases = [source] + ([folders[level] / f"{level}.lef"] if log_name is None else [])
            for base in bases:
                if base.stat().st_mtime < database.stat().st_mtime:
                    fail(f"{base} is older than {database}")
            sha = digest(path)
            if sha != digest(source):
                fail(f"{path} is no copy of {source}")
            readers = check_against_runs(f"build/{built[level]}/{source_name}", sha, every_run, path)
            if log_name is None:
                made = f"scripts/antenna_lef.py from final.odb and {level}.lef ({stamp(source)})"
            else:
                log = folders[level] / log_name
                made = f"{log} ({stamp(log)})" if log.is_file() else "no stage log"
            signed = ", ".join(f"{run['folder']} ({run['verdict']})" for run in readers) or "none"
            rows.append((name, path.stat().st_size, sha, str(source), made, signed))
    for mode in MODES:
        name = f"sif_{mode}.sdc"
        path = handoff / name
        if not path.is_file():
            fail(f"missing {path}")
        log = handoff / "logs" / f"sdc_{mode}.log"
        rows.append((name, path.stat().st_size, digest(path), "write_sdc of " + ", ".join(mode_files[mode]),
                     f"{log} ({stamp(log)})" if log.is_file() else "no log", "none (written here)"))

    # Read-backs
    checks = []
    for log in sorted((handoff / "logs").glob("*.log")):
        if log.stem == "manifest":
            continue
        verdicts = [line for line in log.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
        if not verdicts or not verdicts[-1].startswith("PASS"):
            fail(f"{log} has no PASS line")
        checks.append(verdicts[-1])

    # Commit
    head = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    tracked = [line[3:] for line in changed if not line.startswith("??")]
    untracked = [line[3:] for line in changed if line.startswith("??")]

    lines = [f"Corncrake-SIF hand-off set{f', release {options.release}' if options.release else ''}", ""]
    lines.append(f"commit {head}")
    if changed:
        lines.append(f"tree dirty: {len(tracked)} tracked files changed, {len(untracked)} untracked")
        lines += [f"  changed {path}" for path in tracked]
        lines += [f"  untracked {path}" for path in untracked]
    else:
        lines.append("tree clean")
    lines.append(f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    lines.append("")
    lines.append("Sign-off runs")
    for run in every_run:
        lines.append(f"  {run['folder']}: {run['name']}, SIGNOFF {run['verdict']}, report of {run['written']}")
        if run["open"]:
            lines.append(f"    not passed: {', '.join(run['open'])}")
    lines.append("")
    lines.append("Databases")
    for level, source, sha in databases:
        lines.append(f"  {sha}  {source}")
    lines.append("")
    lines.append("Constraints read for the SDC")
    for path in constraints:
        lines.append(f"  {digest(root / path)}  {path}")
    lines.append("")
    lines.append("Files")
    for name, size, sha, source, made, signed in rows:
        lines.append(f"  {sha}  {name}  {size} bytes")
        lines.append(f"    from {source}, made by {made}, read by sign-off run {signed}")
    lines.append("")
    lines.append("Read-back")
    lines += [f"  {check}" for check in checks]
    (handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
    (handoff / "SHA256SUMS").write_text("".join(f"{sha}  {name}\n" for name, size, sha, *_ in rows))
    print(f"PASS handoff manifest: {len(rows)} files in {handoff}")


parser = argparse.ArgumentParser()
parser.add_argument("command", choices=("sources", "write"))
parser.add_argument("--handoff", required=True)
parser.add_argument("--root", default=".")
parser.add_argument("--config", default="signoff/sif.toml")
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lane-run", required=True)
parser.add_argument("--top-run", required=True)
parser.add_argument("--top-level", default="sif", help="sign-off level of the top, and its folder in build/")
parser.add_argument("--lef-suffix", default="", help="hand off LEVEL{suffix}.lef under the name LEVEL.lef")
parser.add_argument("--release", default="")
parser.add_argument("--run", action="append", default=[], help="another sign-off run folder to record")
options = parser.parse_args()

runs = {"sif_lane": read_run(Path(options.lane_run)), "sif": read_run(Path(options.top_run))}
for index, folder in enumerate(options.run):
    runs[f"extra{index}"] = read_run(Path(folder))
if runs["sif_lane"]["name"] != "sif_lane" or runs["sif"]["name"] != options.top_level:
    fail(f"the lane and top runs are not of sif_lane and {options.top_level}")

if options.command == "sources":
    constraints = sources(options, runs)
    print(f"PASS handoff manifest: {len(constraints)} constraint files as {runs['sif']['folder']} read them")
else:
    write(options, runs)
