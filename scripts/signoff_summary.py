#!/usr/bin/env python3
"""Summary of a make signoff run: each step's status, each sign-off verdict with its failing checks."""

import json
import sys
from pathlib import Path

STEPS = [
    ("lane_func", "rsmp_lane-func"),
    ("lane_shift", "rsmp_lane-shift"),
    ("top_func", "rsmp_top-func"),
    ("top_shift", "rsmp_top-shift"),
    ("stagger", None),
    ("stagger-aim", None),
    ("scan-ports", None),
    ("xreset", None),
    ("tm2", None),
    ("flat", None),
    ("flush", None),
    ("floorplan", None),
    ("antenna-strict", None),
    ("scan-inputs", None),
]


def last_verdict(log):
    """The last line of a check's log that states PASS or FAIL."""
    for line in reversed(log.read_text(errors="replace").splitlines()):
        if " PASS" in line or " FAIL" in line:
            return line.strip()
    return "no verdict in the log"


def main():
    status_dir = Path(sys.argv[1])
    signoff_dir = Path(sys.argv[2])
    failed = 0
    print("step           status  result")
    for step, report_name in STEPS:
        status_file = status_dir / f"{step}.status"
        log = status_dir / "log" / f"{step}.log"
        if not status_file.exists() or not log.exists():
            print(f"{step:<14} FAIL    did not run")
            failed += 1
            continue
        code = int(status_file.read_text().strip() or "1")
        if report_name is None:
            result = last_verdict(log)
        else:
            report = signoff_dir / report_name / "report.json"
            if not report.exists():
                result = f"no {report}"
                code = code or 1
            else:
                data = json.loads(report.read_text())
                misses = [name for name, check in data["checks"].items()
                          if isinstance(check, dict) and check.get("status") in ("fail", "open", "error")]
                result = f"SIGNOFF {data['verdict']}"
                if misses:
                    result += ": " + ", ".join(misses)
        print(f"{step:<14} {'pass' if code == 0 else 'FAIL':<7} {result}")
        failed += code != 0
    print(f"{failed} of {len(STEPS)} steps failed" if failed else "every step passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
