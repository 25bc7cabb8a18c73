#!/usr/bin/env python3
"""Count the spare gates of each respin change against the limit."""

import argparse
import sys

LIMIT = 30


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="ECO records (reports/b1.eco.txt) of the levels")
    arguments = parser.parse_args()

    gates = {}
    nets = 0
    for path in arguments.reports:
        print(f"eco_gates: reading {path}")
        section = None
        with open(path) as record:
            for number, line in enumerate(record, 1):
                line = line.strip()
                if not line:
                    continue
                if line.startswith("#"):
                    section = "nets" if "nets" in line else "gates"
                    continue
                fields = line.split()
                if section == "gates" and len(fields) == 6 and fields[0].startswith("change"):
                    change, spare, master = fields[0], fields[1], fields[2]
                    if not spare.startswith("spare_"):
                        sys.exit(f"eco_gates: {path}:{number}: {spare} is no spare cell")
                    gates.setdefault(change, []).append((spare, master))
                elif section == "nets" and len(fields) == 2 and fields[0] == "net":
                    nets += 1
                else:
                    sys.exit(f"eco_gates: {path}:{number}: unreadable line: {line}")
    if not gates:
        sys.exit("eco_gates: no change recorded")

    # Judge each change
    failed = False
    for change in sorted(gates):
        spares = [spare for spare, master in gates[change]]
        if len(set(spares)) != len(spares):
            print(f"eco_gates FAIL {change}: a spare cell is taken twice")
            failed = True
        verdict = "PASS" if len(spares) <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        kinds = {}
        for spare, master in gates[change]:
            kinds[master] = kinds.get(master, 0) + 1
        mix = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
        print(f"eco_gates {verdict} {change}: {len(spares)} spare gates of at most {LIMIT} ({mix})")
    print(f"eco_gates: {nets} nets rerouted")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
