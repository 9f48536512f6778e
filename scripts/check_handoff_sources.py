#!/usr/bin/env python3
"""Check that a level's hand-off constraints are complete.

Every file that the listed constraint files source from their own folder must itself be in the
list, since the hand-off copies only the listed files (flow/handoff.mk). sign-off's helper
/opt/signoff/sdc.tcl is copied apart and is allowed. Any other source line, a listed file that is
missing or a file that cannot be read fails the check.

usage: check_handoff_sources.py LEVEL FOLDER FILE...
"""
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
LOCAL = re.compile(r"^\[file join \[file dirname \[info script\]\] ([A-Za-z0-9_.]+)\]$")


def main(argv):
    if len(argv) < 4:
        print("FAIL  handoff sources: usage: check_handoff_sources.py LEVEL FOLDER FILE...")
        return 1
    level, folder, names = argv[1], argv[2], argv[3:]
    listed = set(names)
    problems = []
    sourced = 0
    for name in names:
        path = os.path.join(folder, name)
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.readlines()
        except OSError as error:
            problems.append(f"{name}: cannot be read ({error.strerror})")
            continue
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("#") or not text.startswith("source"):
                continue
            words = text.split(None, 1)
            if words[0] != "source" or len(words) != 2:
                problems.append(f"{name}:{number}: source line not understood: {text}")
                continue
            argument = words[1].strip()
            if argument == HELPER:
                continue
            match = LOCAL.match(argument)
            if not match:
                problems.append(f"{name}:{number}: source line not understood: {text}")
                continue
            sourced += 1
            if match.group(1) not in listed:
                problems.append(f"{name}:{number}: sources {match.group(1)}, which the hand-off does not copy")
    for problem in problems:
        print(f"      {problem}")
    if problems:
        print(f"FAIL  handoff sources of {level}: {len(problems)} problem(s) in {len(names)} files")
        return 1
    print(f"PASS  handoff sources of {level}: {len(names)} files, {sourced} sourced from their folder, each listed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
