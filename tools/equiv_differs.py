import json
import sys

report_path, *expected = sys.argv[1:]
if not expected:
    sys.exit("usage: equiv_differs.py REPORT.json POINT...")
try:
    with open(report_path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit(f"equiv_differs: no report: {error}")

diagnosis = report.get("diagnosis") or {}
failing = sorted(point["golden"] for point in diagnosis.get("failing", []))
witnessed = sorted(point["golden"] for point in report["comparison"]["differences"])
undecided = diagnosis.get("undecided")
print(f"equiv_differs: verdict {report['verdict']} (exit {report['exit_code']}), "
      f"differ: {' '.join(failing) or 'none'}, undecided: {undecided}")

# A point that is not decided could differ as well, so the list counts only
# when none is left open.
problems = []
if report["verdict"] != "NOT-EQUIVALENT" or report["exit_code"] != 1:
    problems.append("the check did not end in a difference")
if failing != sorted(expected):
    problems.append(f"expected {' '.join(sorted(expected))} to differ")
if undecided != 0:
    problems.append("some points are not decided")
if not witnessed or not set(witnessed) <= set(expected):
    problems.append(f"traces show {' '.join(witnessed) or 'nothing'}")
for problem in problems:
    print(f"equiv_differs: FAIL {problem}")
sys.exit(1 if problems else 0)
