#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json for the run records.

Writes one status line a check in the order the checks ended, the failed
and open items, the notes, and the verdict, each cut to 300 characters.
    signoff_excerpt.py REPORT "HEADER" > signoff/excerpts/NAME_RUN.txt
"""
import json
import sys

WIDTH = 300


def cut(text):
    return text if len(text) <= WIDTH else text[:WIDTH]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_excerpt.py REPORT HEADER")
    with open(sys.argv[1]) as source:
        report = json.load(source)
    for key in ("version", "name", "verdict", "checks"):
        if key not in report:
            sys.exit(f"{sys.argv[1]} has no {key}")

    print(f"# {sys.argv[2]}; status lines, failing items and notes, cut to {WIDTH} characters")
    print(f"signoff {report['version']}: {report['name']}")
    checks = sorted(report["checks"].items(), key=lambda item: item[1].get("seconds") or 0.0)
    for name, check in checks:
        status = check.get("status")
        if status is None:
            sys.exit(f"check {name} has no status")
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        notes = list(check.get("notes", []))
        if status == "n/a":
            line = f"N/A   {name:<12} {notes.pop(0) if notes else 'no reason given'}"
        else:
            line = f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s"
        print(cut(line))
        for item in items:
            if item.get("status") in ("fail", "open"):
                text = f"        {item['status']} {item['name']}: {item.get('text', '')}"
                if item.get("pending"):
                    text += f" [open: {item['pending']}]"
                print(cut(text))
        for note in notes:
            print(cut(f"        note: {note}"))
    print(f"SIGNOFF {report['verdict']} {report['name']}")


if __name__ == "__main__":
    main()
