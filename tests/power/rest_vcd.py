#!/usr/bin/env python3
"""Cut the power bench's VCD to its rest window and count its changes."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the bench's output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", required=True, help="VCD scope of the netlist, separated by /")
    arguments = parser.parse_args()

    # window from the bench's output
    log = open(arguments.log).read()
    if "POWER_BENCH PASS" not in log:
        fail(f"bench: no POWER_BENCH PASS in {arguments.log}")
    window = re.search(r"^power_bench: rest window from (\d+) to (\d+) ps, (\d+) clk cycles", log, flags=re.M)
    if not window:
        fail(f"bench: the rest window was not reached ({arguments.log})")
    start_ps, end_ps, cycles = (int(value) for value in window.groups())
    if end_ps <= start_ps:
        fail(f"bench: empty rest window {start_ps} to {end_ps} ps")

    # copy the header, then the changes up to the window's end
    scope_path = []
    scope_found = False
    changes = 0
    first_time = None
    last_time = None
    with open(arguments.vcd) as source, open(arguments.out, "w") as target:
        line = ""
        for line in source:
            if line.startswith("$enddefinitions"):
                target.write(line)
                break
            words = line.split()
            if words[:1] == ["$scope"]:
                scope_path.append(words[2])
                if "/".join(scope_path) == arguments.scope:
                    scope_found = True
            elif words[:1] == ["$upscope"]:
                scope_path.pop()
            if line.startswith("$timescale") and "1ps" not in line:
                fail(f"vcd: timescale other than 1ps: {line.strip()}")
            target.write(line)
        if not line.startswith("$enddefinitions"):
            fail(f"vcd: no end of definitions in {arguments.vcd}")
        if not scope_found:
            fail(f"vcd: no scope {arguments.scope} in {arguments.vcd}")
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if time > end_ps:
                    break
                if first_time is None:
                    first_time = time
                last_time = time
            elif first_time is not None and last_time > first_time and line.strip() and not line.startswith("$"):
                changes += 1
            target.write(line)
        if first_time is None:
            fail(f"vcd: no value change in {arguments.vcd}")
        if last_time < end_ps:
            target.write(f"#{end_ps}\n")
    if first_time != start_ps:
        fail(f"vcd: starts at {first_time} ps, the rest window at {start_ps} ps")
    if changes == 0:
        fail(f"vcd: no toggle in the rest window of {arguments.vcd}")
    print(f"rest_vcd: window {start_ps} to {end_ps} ps ({cycles} clk cycles), {changes} value changes, "
          f"{arguments.out}")


if __name__ == "__main__":
    main()
