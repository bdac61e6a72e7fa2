#!/usr/bin/env python3
"""Hold buffer with no sink

Copies a routed DEF with every load taken off the output net of one hold
buffer (the first one placed, unless named), so that it drives nothing.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one hold buffer driving no sink.")
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--buffer", help="hold buffer to cut off")
    options = parser.parse_args()

    buffer = options.buffer
    section = None
    statement = []
    cut = None
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()

            # Follow the sections, and take the first hold buffer if none was named
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and buffer is None and words[:1] == ["-"] and re.fullmatch(r"hold\d+", words[1]):
                buffer = words[1]
            if section != "NETS" or not (statement or words[:1] == ["-"]):
                target.write(line)
                continue

            # Gather one net, and keep only the buffer's output among its connections
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            output = f"( {buffer} Y )"
            if cut is None and output in text:
                head, plus, tail = text.partition(" + ")
                loads = len(re.findall(r"\( \S+ \S+ \)", head)) - 1
                text = re.sub(r"\s*\( \S+ \S+ \)", "", head) + " " + output + plus + tail
                cut = (head.split()[1], loads)
            target.write(text)

    if cut is None:
        print(f"hold_buffers_dangling: no hold buffer output found in {options.source}", file=sys.stderr)
        return 2
    print(f"hold_buffers_dangling: took {cut[1]} loads off net {cut[0]}, the output of {buffer}, in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
