#!/usr/bin/env python3
"""Leakage recovery test case: one session endpoint shifted

Copies the recovery's session endpoint file with the setup slack of one
endpoint raised by 1.5 ps. The endpoint is the last within the setup margin
and 10 ps of the fresh session's worst slack, so it lies past the worst 100
endpoints and the agreement check must still judge it.
"""
import argparse
import sys


def read_endpoints(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            slacks[fields[0]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Copy a session endpoint file with one endpoint shifted.")
    parser.add_argument("session", help="endpoints_session.tsv of a recovery run")
    parser.add_argument("fresh", help="endpoints_final.tsv of the same run")
    parser.add_argument("target", help="session endpoint file to write")
    parser.add_argument("--setup-margin", type=float, default=2.0, help="the recovery's setup margin in ps")
    parser.add_argument("--shift", type=float, default=1.5, help="slack to add in ps")
    options = parser.parse_args()

    # Find the last endpoint within the judged band
    session = read_endpoints(options.session)
    fresh = read_endpoints(options.fresh)
    ranked = sorted((slack, name) for name, slack in fresh.items() if name in session)
    if not ranked:
        print(f"recovery_agreement_shift: no endpoint of {options.fresh} is in {options.session}", file=sys.stderr)
        return 2
    edge = ranked[0][0] + options.setup_margin + 10
    band = [entry for entry in ranked if entry[0] <= edge]
    slack, name = band[-1]
    if len(band) <= 100:
        print(f"recovery_agreement_shift: only {len(band)} endpoints within {edge:.1f} ps, none past the worst 100",
              file=sys.stderr)
        return 2

    # Write the copy
    with open(options.session) as source, open(options.target, "w") as target:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == name:
                line = f"{name}\t{float(fields[1]) + options.shift:.6f}\n"
            target.write(line)
    print(f"recovery_agreement_shift: {name}, endpoint {len(band)} of {len(band)} up to {edge:.1f} ps "
          f"(fresh slack {slack:.4f} ps, session {session[name]:.4f} ps), raised by {options.shift} ps "
          f"in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
