#!/usr/bin/env python3
# ============================================================================
# stage_stamps.py: flow stage reruns by input content
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Stage table
# ----------------------------------------------------------------------------
# One block per ORFS rule, in flow order. The first result names the stage
# and its logs. A result in parentheses is stamped but never compared,
# because ORFS writes it only on some runs. Kit files are read from the
# flow's own rules, and the after and project columns must match those
# rules exactly, so a rule added to config.mk or backend.mk needs a line here.
STAGE_TABLE = """
results                       after                         project

clock_period.txt                                            constraints/crf_func.sdc

1_1_yosys_canonicalize.rtlil  clock_period.txt              flow/config.mk
                                                            rtl/*.sv

1_2_yosys.v                   1_1_yosys_canonicalize.rtlil
1_2_yosys.sdc

1_synth.odb                   1_2_yosys.v
1_synth.sdc                   1_2_yosys.sdc

2_1_floorplan.odb             1_synth.odb                   flow/pins.tcl
2_1_floorplan.sdc             1_synth.sdc                   flow/plan.tcl
                                                            flow/floorplan.tcl
                                                            flow/scan_replace.tcl
                                                            flow/fastroute.tcl

2_2_floorplan_macro.odb       2_1_floorplan.odb             flow/macros.tcl
(2_2_floorplan_macro.tcl)     1_synth.sdc                   flow/plan.tcl

2_3_floorplan_tapcell.odb     2_2_floorplan_macro.odb       flow/taps.tcl
                                                            flow/plan.tcl

2_4_floorplan_pdn.odb         2_3_floorplan_tapcell.odb     flow/pdn.tcl
                                                            flow/plan.tcl
                                                            flow/pdn_release.tcl

2_floorplan.odb               2_4_floorplan_pdn.odb

2_floorplan.sdc               2_1_floorplan.sdc
                              2_1_floorplan.odb

3_1_place_gp_skip_io.odb      2_floorplan.odb
                              2_floorplan.sdc

3_2_place_iop.odb             3_1_place_gp_skip_io.odb

3_3_place_gp.odb              3_2_place_iop.odb             flow/scan_stitch.tcl
                              2_floorplan.sdc               flow/place_pre.tcl
                                                            flow/plan.tcl

3_4_place_resized.odb         3_3_place_gp.odb              flow/supplies.tcl
                              2_floorplan.sdc

3_5_place_dp.odb              3_4_place_resized.odb

3_place.odb                   3_5_place_dp.odb

3_place.sdc                   2_floorplan.sdc

4_1_cts.odb                   3_place.odb                   flow/backend.mk
                              3_place.sdc                   flow/cts_pre.tcl
                                                            flow/cts_post.tcl
                                                            flow/scan_reorder.tcl
                                                            flow/scan_tree.tcl

4_cts.odb                     4_1_cts.odb
4_cts.sdc

5_1_grt.odb                   4_cts.odb                     flow/fastroute.tcl
5_1_grt.sdc                                                 flow/grt_pre.tcl
(route.guide)                                               flow/plan.tcl

5_2_route.odb                 5_1_grt.odb                   flow/route.mk
                                                            flow/grt_repair.tcl
                                                            flow/tap_trim.tcl

5_3_fillcell.odb              5_2_route.odb                 flow/eco.tcl
                                                            flow/route.mk
                                                            flow/tap_trim.tcl
                                                            flow/branch_trim.tcl

5_route.odb                   5_3_fillcell.odb

5_route.sdc                   5_1_grt.sdc

6_1_fill.odb                  5_route.odb
(6_1_fill.v)                  5_route.sdc

6_1_fill.sdc                  5_route.sdc

6_final.sdc                   5_route.sdc

logs/6_report.log             6_1_fill.odb                  flow/finish.mk
6_final.odb                   6_1_fill.sdc                  flow/final_swap.tcl
6_final.def
6_final.v
(6_final.spef)
"""

LOG_PREFIX = "logs/"
MANIFEST_NAME = "stage_manifest.json"
MANIFEST_FORMAT = 1
STAMP_STEP_NS = 1_000_000


class StampError(Exception):
    pass


class Stage:
    def __init__(self, results, side, after, project):
        self.results = results
        self.side = side
        self.after = after
        self.project = project
        self.name = results[0]
        self.stem = os.path.splitext(os.path.basename(results[0]))[0]


def parse_table(text):
    lines = text.strip("\n").splitlines()
    header = lines[0]
    names = header.split()
    if names != ["results", "after", "project"]:
        raise StampError(f"header reads {names}")
    starts = [header.index(name) for name in names]

    blocks = [[]]
    for line in lines[1:]:
        if line.strip():
            blocks[-1].append(line)
        elif blocks[-1]:
            blocks.append([])

    stages = []
    for block in blocks:
        if not block:
            continue
        cells = [[], [], []]
        for line in block:
            for column, start in enumerate(starts):
                if start > 0 and len(line) > start and line[start - 1] != " ":
                    raise StampError(f"line is not aligned to the header: {line.strip()}")
                end = starts[column + 1] if column + 1 < len(starts) else len(line)
                cells[column].extend(line[start:end].split())
        listed, after, project = cells
        results = [name for name in listed if not name.startswith("(")]
        side = [name.strip("()") for name in listed if name.startswith("(")]
        if not results or results[0] != listed[0]:
            raise StampError(f"block must begin with a compared result: {block[0].strip()}")
        stages.append(Stage(results, side, after, project))

    produced = set()
    for stage in stages:
        for name in stage.after:
            if name not in produced:
                raise StampError(f"{stage.name}: {name} is not a result of an earlier stage")
        for name in stage.results + stage.side:
            if name in produced:
                raise StampError(f"{name} is listed twice")
            produced.add(name)
    return stages


# ----------------------------------------------------------------------------
# Flow rules
# ----------------------------------------------------------------------------
def read_flow(args, stages):
    command = ["make", "-p", "-q", "--no-print-directory", "-C", args.flow_home,
               f"DESIGN_CONFIG={args.config}",
               f"WORK_HOME={args.work}",
               f"FLOW_VARIANT={args.variant}",
               "print-RESULTS_DIR", "print-LOG_DIR"]

    # The parent make's flags must not reach this query, or -n and the
    # jobserver of a flow target would leak into it.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES")}
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    if run.returncode not in (0, 1):
        sys.stderr.write(run.stderr)
        raise StampError(f"the flow's rules could not be read (make exit {run.returncode})")

    folders = {}
    for line in run.stdout.splitlines():
        for key in ("RESULTS_DIR", "LOG_DIR"):
            if line.startswith(key + ": "):
                if key in folders:
                    raise StampError(f"make printed {key} twice")
                folders[key] = line[len(key) + 2:].strip()
    if set(folders) != {"RESULTS_DIR", "LOG_DIR"}:
        raise StampError("make did not print RESULTS_DIR and LOG_DIR")
    results_dir = os.path.abspath(folders["RESULTS_DIR"])
    log_dir = os.path.abspath(folders["LOG_DIR"])

    def path_of(name):
        if name.startswith(LOG_PREFIX):
            return os.path.join(log_dir, name[len(LOG_PREFIX):])
        return os.path.join(results_dir, name)

    wanted = {path_of(name): name for stage in stages for name in stage.results}
    rules = {}
    for line in run.stdout.splitlines():
        target, colon, rest = line.partition(":")
        if not colon or target not in wanted:
            continue
        if rest and not rest.startswith(" "):
            continue
        if "=" in rest:
            raise StampError(f"unexpected line in the make database: {line}")
        if wanted[target] in rules:
            raise StampError(f"make lists a rule for {wanted[target]} twice")
        rules[wanted[target]] = rest.split("|")[0].split()
    return results_dir, log_dir, path_of, rules


def resolve_inputs(stage, root, results_dir, log_dir, rules):
    errors = []
    internal = set(stage.results)
    make_after = set()
    make_project = set()
    kit = set()

    if stage.name not in rules:
        errors.append(f"{stage.name}: the flow has no rule for this result")
    for result in stage.results:
        for prerequisite in rules.get(result, []):
            if prerequisite.startswith(results_dir + os.sep):
                name = os.path.relpath(prerequisite, results_dir)
            elif prerequisite.startswith(log_dir + os.sep):
                name = LOG_PREFIX + os.path.relpath(prerequisite, log_dir)
            elif prerequisite.startswith(root + os.sep):
                make_project.add(os.path.relpath(prerequisite, root))
                continue
            elif os.path.isabs(prerequisite):
                kit.add(prerequisite)
                continue
            else:
                errors.append(f"{stage.name}: unexpected prerequisite {prerequisite}")
                continue
            if name not in internal:
                make_after.add(name)

    project = set()
    for pattern in stage.project:
        if not any(mark in pattern for mark in "*?["):
            project.add(pattern)
            continue
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            errors.append(f"{stage.name}: no input file matches {pattern}")
        project.update(os.path.relpath(match, root) for match in matches)

    # Table against rules
    for name in sorted(make_after - set(stage.after)):
        errors.append(f"{stage.name}: the flow names {name} but the table does not")
    for name in sorted(set(stage.after) - make_after):
        errors.append(f"{stage.name}: the table names {name} but the flow does not")
    for name in sorted(make_project - project):
        errors.append(f"{stage.name}: the flow names {name} but the table does not")
    for name in sorted(project - make_project):
        errors.append(f"{stage.name}: the table names {name} but the flow does not")

    for path in sorted(kit):
        if not os.path.isfile(path):
            errors.append(f"{stage.name}: missing input file {path}")
    for name in sorted(make_project | project):
        if not os.path.isfile(os.path.join(root, name)):
            errors.append(f"{stage.name}: missing input file {name}")

    inputs = {name: os.path.join(root, name) for name in sorted(make_project | project)}
    inputs.update({path: path for path in sorted(kit)})
    return inputs, errors


# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------
digests = {}


def digest(path):
    if path not in digests:
        with open(path, "rb") as handle:
            digests[path] = hashlib.file_digest(handle, "sha256").hexdigest()
    return digests[path]


def load_manifest(path):
    if not os.path.exists(path):
        return {}
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise StampError(f"{path} cannot be read: {error}")
    if data.get("format") != MANIFEST_FORMAT or not isinstance(data.get("stages"), dict):
        raise StampError(f"{path} is not a stage manifest of format {MANIFEST_FORMAT}")
    for name, entry in data["stages"].items():
        if set(entry) != {"inputs", "results"}:
            raise StampError(f"{path}: entry {name} is incomplete")
    return data["stages"]


def write_manifest(path, stages):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        json.dump({"format": MANIFEST_FORMAT, "stages": stages}, handle, indent=1, sort_keys=True)
        handle.write("\n")
    os.replace(temporary, path)


def describe(recorded, current):
    changed = sorted(key for key in set(recorded) | set(current)
                     if recorded.get(key) != current.get(key))
    text = " ".join(changed[:3])
    if len(changed) > 3:
        text += f" and {len(changed) - 3} more"
    return text


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def prepare(args):
    stages = parse_table(STAGE_TABLE)
    root = os.path.dirname(os.path.dirname(args.config))
    results_dir, log_dir, path_of, rules = read_flow(args, stages)

    errors = []
    inputs = {}
    for stage in stages:
        inputs[stage.name], stage_errors = resolve_inputs(stage, root, results_dir, log_dir,
                                                          rules)
        errors.extend(stage_errors)
    if errors:
        raise StampError("\n".join(errors))
    return stages, inputs, path_of, os.path.join(results_dir, MANIFEST_NAME), log_dir


def stage_inputs(stage, inputs, path_of):
    files = dict(inputs[stage.name])
    files.update({name: path_of(name) for name in stage.after})
    return files


def restore(args):
    stages, inputs, path_of, manifest_path, log_dir = prepare(args)
    manifest = load_manifest(manifest_path)

    errors = []
    verdicts = []
    stale = set()
    current = []
    for stage in stages:
        missing = [name for name in stage.results if not os.path.isfile(path_of(name))]
        upstream = [name for name in stage.after if name in stale]
        if missing:
            verdict = f"not built ({missing[0]})"
        elif upstream:
            verdict = f"follows {upstream[0]}"
        elif stage.name not in manifest:
            errors.append(f"{stage.name}: no manifest entry in {manifest_path}")
            verdict = "no manifest entry"
        else:
            entry = manifest[stage.name]
            files = stage_inputs(stage, inputs, path_of)
            now_inputs = {key: digest(path) for key, path in files.items()}
            now_results = {name: digest(path_of(name)) for name in stage.results}
            if now_inputs != entry["inputs"]:
                verdict = "inputs changed: " + describe(entry["inputs"], now_inputs)
            elif now_results != entry["results"]:
                verdict = "result changed: " + describe(entry["results"], now_results)
            else:
                verdict = "unchanged"
        verdicts.append((stage.name, verdict))
        if verdict == "unchanged":
            current.append(stage)
        else:
            stale.update(stage.results + stage.side)

    for name, verdict in verdicts:
        print(f"stage_stamps: {name:30} {verdict}")
    if errors:
        raise StampError("\n".join(errors) + "\nno result was stamped. Remove the results from"
                         " the first stage named here on, or record them with save in a"
                         " session where make finds them up to date.")
    if args.command == "check":
        print(f"stage_stamps: {len(current)} of {len(stages)} stages unchanged, none stamped")
        return

    # Stamps go out in table order, 1 ms apart, after every source file, so
    # that make reads each stage as newer than the one before it.
    newest = max((os.stat(path).st_mtime_ns for stage in current
                  for path in inputs[stage.name].values()), default=0)
    base = max(time.time_ns() - 1_000_000_000, newest + STAMP_STEP_NS)
    for index, stage in enumerate(stages):
        if stage not in current:
            continue
        stamp = base + index * STAMP_STEP_NS
        paths = [path_of(name) for name in stage.results + stage.side]
        paths += [os.path.join(log_dir, stage.stem + suffix) for suffix in (".log", ".json")]
        for path in paths:
            if os.path.isfile(path):
                os.utime(path, ns=(stamp, stamp))
    print(f"stage_stamps: {len(current)} of {len(stages)} stages stamped up to date")


def save(args):
    stages, inputs, path_of, manifest_path, log_dir = prepare(args)
    manifest = load_manifest(manifest_path)

    # A stage is recorded only when make itself would find it up to date,
    # which holds within one session, so a failed run can be saved as well.
    recorded = set()
    count = 0
    following = 0
    skipped = []
    for stage in stages:
        result_paths = [path_of(name) for name in stage.results]
        files = stage_inputs(stage, inputs, path_of)
        if not all(os.path.isfile(path) for path in result_paths):
            continue
        if not all(name in recorded for name in stage.after):
            following += 1
            continue
        oldest_result = min(os.stat(path).st_mtime_ns for path in result_paths)
        newer = [key for key, path in files.items() if os.stat(path).st_mtime_ns > oldest_result]
        if newer:
            skipped.append((stage.name, f"older than {newer[0]}"))
            continue
        manifest[stage.name] = {
            "inputs": {key: digest(path) for key, path in files.items()},
            "results": {name: digest(path_of(name)) for name in stage.results},
        }
        recorded.update(stage.results)
        count += 1

    if not os.path.isdir(os.path.dirname(manifest_path)):
        print("stage_stamps: no results folder, nothing recorded")
        return
    write_manifest(manifest_path, manifest)
    print(f"stage_stamps: recorded {count} of {len(stages)} stages in {manifest_path}")
    for name, reason in skipped:
        print(f"stage_stamps: {name:30} not recorded, {reason}")
    if following:
        print(f"stage_stamps: {following} later stages not recorded, because a stage before"
              " them was not")


def main():
    parser = argparse.ArgumentParser(
        description="Mark ORFS stage results up to date when the content of their inputs"
                    " matches the last recorded run.")
    parser.add_argument("command", choices=("restore", "check", "save"))
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--variant", required=True)
    args = parser.parse_args()
    args.config = os.path.abspath(args.config)
    args.work = os.path.abspath(args.work)

    try:
        if args.command == "save":
            save(args)
        else:
            restore(args)
    except StampError as error:
        print(f"stage_stamps: ERROR {error}".replace("\n", "\nstage_stamps: ERROR "),
              file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
