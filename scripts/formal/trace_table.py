#!/usr/bin/env python3
import sys

INPUTS = ["rst_n", "fc_resync", "fea_data", "feb_data", "cfg_commit", "cfg_window", "cfg_control",
          "west_in_valid", "west_in_address", "east_in_valid", "east_in_address"]


def read_vcd(path):
    codes = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "bB":
                changes.setdefault(time, []).append((words[1], words[0][1:]))
            elif words[0][0] in "01xz":
                changes.setdefault(time, []).append((words[0][1:], words[0][0]))
    return codes, changes


def main():
    codes, changes = read_vcd(sys.argv[1])
    values = {}
    steps = []
    for time in sorted(changes):
        for code, value in changes[time]:
            for name in codes.get(code, []):
                values[name] = value
        steps.append(dict(values))

    def number(step, name):
        text = step.get(name, "x")
        return int(text, 2) if set(text) <= {"0", "1"} else text

    print("cycle  " + "  ".join(INPUTS))
    cycle = 0
    for index, step in enumerate(steps):
        if index and step.get("clk") == "1" and steps[index - 1].get("clk") == "0":
            row = []
            for name in INPUTS:
                value = number(steps[index - 1], name)
                row.append(f"{value:x}" if isinstance(value, int) else value)
            print(f"{cycle:5d}  " + "  ".join(row))
            cycle += 1

    last = steps[-1]
    print(f"\ndiffering at the last step ({cycle} rising edges):")
    for name in sorted(last):
        head, _, port = name.rpartition(".gold_")
        if not port or not head.endswith("u_miter"):
            continue
        gate = f"{head}.gate_{port}"
        if last[name] != last.get(gate):
            kind = "cut point" if "." in port else "probe" if port.startswith("probe_") else "partition port"
            print(f"  {kind} {port}: original {number(last, name):x}, mutant {number(last, gate):x}")


main()
