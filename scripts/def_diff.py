#!/usr/bin/env python3
"""Compare two DEF files of one block: the wires of each net and the placement of each instance.

Usage: scripts/def_diff.py BEFORE.def AFTER.def

Prints, for NETS and SPECIALNETS, the nets removed, added and changed (any difference in the net's
DEF statement, that is in its connections or its routed wires), and for COMPONENTS the instances
removed, added, moved (location or orientation) and changed in master only, with the count of each
pair of masters. It is a report, not a check: it exits 1 only when a file cannot be read or holds no
NETS or COMPONENTS section.
"""
import collections
import sys


def statements(path, section):
    """Each '- NAME ... ;' statement of one section, keyed by NAME."""
    found = False
    out = {}
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not found:
                if text.startswith(section + " "):
                    found = True
                continue
            if text.startswith("END " + section):
                return out
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            elif name is not None:
                parts.append(text)
            if name is not None and text.endswith(";"):
                out[name] = " ".join(parts)
                name = None
    raise SystemExit(f"def_diff: no complete {section} section in {path}")


def place(statement):
    """Location and orientation of a component statement."""
    return statement.split("(", 1)[1] if "(" in statement else ""


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    before, after = sys.argv[1:]
    for section in ("NETS", "SPECIALNETS"):
        old, new = statements(before, section), statements(after, section)
        changed = sorted(n for n in old if n in new and old[n] != new[n])
        print(f"{section}: {len(old)} before, {len(new)} after, removed {len(set(old) - set(new))}, "
              f"added {len(set(new) - set(old))}, changed {len(changed)}")
        for name in sorted(set(old) - set(new)):
            print(f"  removed {name}")
        for name in sorted(set(new) - set(old)):
            print(f"  added {name}")
        for name in changed:
            print(f"  changed {name}")
    old, new = statements(before, "COMPONENTS"), statements(after, "COMPONENTS")
    common = [n for n in old if n in new and old[n] != new[n]]
    moved = sorted(n for n in common if place(old[n]) != place(new[n]))
    masters = collections.Counter((old[n].split()[2], new[n].split()[2]) for n in common
                                  if place(old[n]) == place(new[n]))
    print(f"COMPONENTS: {len(old)} before, {len(new)} after, removed {len(set(old) - set(new))}, "
          f"added {len(set(new) - set(old))}, moved {len(moved)}, master only {sum(masters.values())}")
    for name in sorted(set(old) - set(new)):
        print(f"  removed {name} {old[name].split()[2]}")
    for name in sorted(set(new) - set(old)):
        print(f"  added {name} {new[name].split()[2]}")
    for name in moved:
        print(f"  moved {name}")
    for (was, now), count in masters.most_common():
        print(f"  master {was} -> {now}: {count}")


if __name__ == "__main__":
    main()
