#!/usr/bin/env python3
# ============================================================================
# judged.py : sign-off checks that judged each hand-off view
# ============================================================================

import argparse
import json
import os
import sys


def read_manifest(path):
    views = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            view, size, digest, source, source_digest = line.split()
            if view == "view":
                continue
            views[view] = {"source": source, "source_digest": source_digest}
    return views


def main():
    parser = argparse.ArgumentParser(description="List the sign-off checks that judged each hand-off view.")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="RUN=FOLDER")
    parser.add_argument("--view", action="append", default=[], metavar="VIEW=RUN:CHECK,...")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    views = read_manifest(args.manifest)
    reports = {}
    for entry in args.run:
        run, folder = entry.split("=", 1)
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                reports[run] = json.load(handle)
        except (OSError, ValueError) as error:
            reports[run] = None
            print(f"judged.py: no report from {path}: {error}")

    # ------------------------------------------------------------------------
    # Each view named with its checks
    # ------------------------------------------------------------------------

    rows, failed = [], 0
    named = set()
    for entry in args.view:
        view, rest = entry.split("=", 1)
        run, checks = rest.split(":", 1)
        named.add(view)
        if view not in views:
            rows.append((view, run, checks, "FAIL", "not in the manifest"))
            failed += 1
            continue
        report = reports.get(run)
        source = views[view]["source"]
        if report is None:
            rows.append((view, run, checks, "FAIL", "no sign-off report"))
            failed += 1
            continue
        # The run may have read the same file under another path
        inputs = report.get("inputs", {})
        judged = [path for path, digest in inputs.items() if digest == views[view]["source_digest"]]
        if not judged:
            state = "differs from the run's input" if source in inputs else "matches no input of the run"
            rows.append((view, run, checks, "FAIL", f"{source} {state}"))
            failed += 1
            continue
        for check in checks.split(","):
            result = report.get("checks", {}).get(check)
            if result is None:
                rows.append((view, run, check, "FAIL", "the check did not run"))
                failed += 1
                continue
            items = result.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            status = result.get("status", "missing")
            if status != "pass":
                failed += 1
            rows.append((view, run, check, status.upper() if status != "pass" else "pass",
                         f"{passed} of {len(items)} items passed on {judged[0]}"))

    # ------------------------------------------------------------------------
    # Views that no check of sign-off judges
    # ------------------------------------------------------------------------

    for view in sorted(set(views) - named):
        rows.append((view, "-", "-", "none", "not judged by sign-off"))

    columns = ("view", "run", "check", "state", "detail")
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    with open(args.output, "w") as handle:
        handle.write(f"# Sign-off checks of the hand-off views, written by flow/handoff/judged.py from {args.manifest}\n")
        handle.write("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip() + "\n")
        for row in rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    with open(args.output) as handle:
        sys.stdout.write(handle.read())
    print(f"judged.py: {failed} checks failed or did not judge their view")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
