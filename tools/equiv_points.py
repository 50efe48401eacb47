#!/usr/bin/env python3
"""Points that an eqcheck run with registers paired and search: points did
not prove, one a line as 'differs POINT' or 'undecided POINT', from its
report and exit code. Anything that leaves a point neither proved nor listed
stops with an error."""
import json
import sys

report_path, exit_code = sys.argv[1], int(sys.argv[2])


def fail(text):
    sys.exit(f"{report_path}: {text}")


if exit_code not in (0, 1, 2):
    fail(f"eqcheck could not finish (exit {exit_code})")
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    fail(f"no report to read ({error})")

for design in report["designs"]:
    points = design["compare_points"]
    skipped = {kind: count for kind, count in points["skipped"].items() if count}
    if points["one_sided"] or points["broken"] or skipped:
        fail(f"{design['role']} has points that were not compared: one-sided {points['one_sided']}, "
             f"broken {points['broken']}, skipped {skipped}")

diagnosis = report.get("diagnosis") or {}
if diagnosis.get("unmatched"):
    fail(f"{len(diagnosis['unmatched'])} registers without a partner, such as {diagnosis['unmatched'][0]['register']}")
if diagnosis.get("notes"):
    fail("; ".join(diagnosis["notes"]))

# Under search: points the reason points-left names every point that
# differs or is undecided; the diagnosis names only those with a trace.
points = []
for reason in report.get("reasons", []):
    if reason["code"] != "points-left":
        fail(f"{reason['code']}: {reason['detail']}")
    if reason["objects_count"] != len(reason["objects"]):
        fail(f"{reason['objects_count']} points left and only {len(reason['objects'])} named")
    for entry in reason["objects"]:
        kind, point = entry.split(maxsplit=1)
        if kind not in ("differs", "undecided"):
            fail(f"a point left as {kind}: {point}")
        points.append((kind, point))

differing = sum(1 for kind, point in points if kind == "differs")
undecided = len(points) - differing
if differing != diagnosis.get("failing_found", 0) or undecided != diagnosis.get("undecided", 0):
    fail(f"{diagnosis.get('failing_found')} points differ and {diagnosis.get('undecided')} are undecided, "
         f"but {differing} and {undecided} are named")
if (exit_code == 0) != (not points):
    fail(f"exit {exit_code} with {len(points)} points left")
named = {point for kind, point in points}
for entry in diagnosis.get("failing", []) + diagnosis.get("open", []):
    if isinstance(entry, dict) and entry.get("candidate") not in named:
        fail(f"{entry.get('candidate')} is in the diagnosis and not among the points left")

for kind, point in points:
    print(kind, point)
