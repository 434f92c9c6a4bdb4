#!/usr/bin/env python3
"""Census of the kit's KLayout deck run over a whole layout.

Sign-off runs the deck on a draw of the die's 10 um windows and judges it there. This script reads the
deck's report database (.lyrdb) and log from a run over the whole layout, and writes the number of
markers per rule, so that every window is looked at. It judges no rule: the table is a record. It fails
when the run cannot be read: a missing or unreadable database or log, a log without the deck's end,
a database that names no rule, or markers in a rule that the database does not name.
"""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def unquote(text):
    """A rule's name as the deck gives it: items quote it, and one rule's name is blank."""
    text = (text or "").strip("\n")
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = text[1:-1]
    return text


def read_markers(path):
    """Returns (rules, counts): every rule of the deck, and the markers per rule."""
    rules = []
    counts = collections.Counter()
    section = []
    for event, element in ElementTree.iterparse(path, events=("start", "end")):
        if event == "start":
            section.append(element.tag)
            continue
        section.pop()
        if element.tag == "name" and section == ["report-database", "categories", "category"]:
            rules.append(unquote(element.text))
        elif element.tag == "category" and section == ["report-database", "items", "item"]:
            counts[unquote(element.text)] += 1
        if element.tag == "item":
            element.clear()
    return rules, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the deck's database over the whole layout")
    parser.add_argument("log", help="the deck's log")
    parser.add_argument("output")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    failures = []
    try:
        with open(args.log, errors="replace") as handle:
            log = handle.read()
        if "Total elapsed" not in log:
            failures.append("the deck's log has no end (the run did not finish)")
    except OSError as error:
        failures.append(f"no deck log: {error}")
    try:
        rules, counts = read_markers(args.report)
    except (OSError, ElementTree.ParseError) as error:
        print(f"drc-full: FAIL, cannot read the report database: {error}")
        return 1
    if not rules:
        failures.append("the database names no rule")
    unknown = sorted(set(counts) - set(rules))
    if unknown:
        failures.append("markers in rules that the database does not name: "
                        + ", ".join(repr(rule) for rule in unknown))

    lines = [
        f"# Written by flow/drc_full.py: the kit's KLayout deck over the whole layout of {args.name}",
        f"# {len(rules)} rules run, markers per rule (a census; sign-off judges the deck on its windows)",
        f"{'rule':<24} {'markers':>9}",
    ]
    for rule in sorted(counts):
        lines.append(f"{repr(rule) if not rule.strip() else rule:<24} {counts[rule]:>9}")
    lines.append(f"markers: {sum(counts.values())} in {len(counts)} of {len(rules)} rules")
    if failures:
        lines.append("drc-full: FAIL: " + "; ".join(failures))
    else:
        lines.append(f"drc-full: ran over the whole layout of {args.name}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
