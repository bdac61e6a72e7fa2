#!/usr/bin/env python3
"""Used spare changed"""

import argparse
import re
import sys

SITE = 54
CONNECTION = re.compile(r" \( (spare_i\d+_[a-z]+\d+) (\w+) \)")


def log(message):
    print(f"spare_used_changed: {message}", flush=True)


def read_used(path):
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table][1:]
    return {row[0]: row[1] for row in rows if len(row) == 4}


def component_line(line, used, change):
    """Move the first used spare by one site, or give it the next drive strength."""
    words = line.split()
    if len(words) < 9 or words[0] != "-" or words[1] not in used or words[3:5] != ["+", "FIXED"]:
        return None
    if change == "moved":
        words[6] = str(int(words[6]) + SITE)
        note = f"{words[1]} moved by {SITE} units in x"
    else:
        larger = words[2].replace("x1_", "x2_", 1)
        if larger == words[2]:
            return None
        note = f"{words[1]} changed from {words[2]} to {larger}"
        words[2] = larger
    return "    " + " ".join(words) + "\n", note


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one used spare moved or resized, or with one "
                                                 "unused spare of the same island wired into a new net.")
    parser.add_argument("source", help="DEF of the fixed layout")
    parser.add_argument("used", help="table of the used spares")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--change", required=True, choices=("moved", "master", "unlisted"))
    options = parser.parse_args()

    used = read_used(options.used)
    if not used:
        log(f"no used spare in {options.used}")
        return 2
    island = re.match(r"spare_i\d+_", next(iter(used))).group(0)
    with open(options.source) as source:
        lines = source.readlines()

    # Take the first unused input of the island off its tie net and onto the first net of a used spare
    note = None
    section = None
    taken = None
    for index, line in enumerate(lines):
        if line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and options.change != "unlisted" and note is None:
            changed = component_line(line, used, options.change)
            if changed:
                lines[index], note = changed
        elif section == "NETS" and options.change == "unlisted" and taken is None:
            if line.startswith(f"    - {island}lo ") or line.startswith(f"    - {island}hi ") or \
                    (line.startswith("      ( ") and lines[index - 1].lstrip().startswith(f"- {island}")):
                for match in CONNECTION.finditer(line):
                    if match.group(1).startswith(island) and match.group(1) not in used and "tie" not in match.group(1):
                        taken = match.group(0)
                        lines[index] = line.replace(taken, "", 1)
                        break
    if options.change == "unlisted" and taken:
        section = None
        for index, line in enumerate(lines):
            if line.startswith("NETS "):
                section = "NETS"
            elif section and line.startswith("    - ") and not line.split()[1].startswith("spare_") and \
                    any(match.group(1) in used for match in CONNECTION.finditer(line)):
                name = line.split()[1]
                lines[index] = line.replace(f"- {name}", f"- {name}{taken}", 1)
                note = f"{taken.strip()[2:-2].replace(' ', ' pin ')} moved from its tie net to {name}"
                break

    if note is None:
        log(f"nothing to change in {options.source}")
        return 2
    with open(options.target, "w") as target:
        target.writelines(lines)
    log(f"{note} in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
