#!/usr/bin/env python3
"""Flat netlist copy without some output ports and cells, for eqcheck"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--ports", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[])
    options = parser.parse_args()

    text = open(options.netlist).read()
    for port in options.ports:
        # take the port out of the header and keep its nets as wires
        text, header = re.subn(r"(module \w+\s*\((?:[^;]*?))\b%s\b\s*,?\s*" % re.escape(port), r"\1", text, count=1)
        text = re.sub(r",\s*\)\s*;", ");", text, count=1)
        text, declared = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, text)
        if header != 1 or declared != 1:
            sys.exit("strip_ports: port %s not found once in %s" % (port, options.netlist))
    kept = []
    removed = 0
    for line in text.split("\n"):
        words = line.split()
        if words and any(fnmatch.fnmatch(words[0], cell) for cell in options.cells) and line.rstrip().endswith("();"):
            removed += 1
            continue
        kept.append(line)
    sys.stderr.write("strip_ports: %d ports and %d cells removed\n" % (len(options.ports), removed))
    sys.stdout.write("\n".join(kept))


if __name__ == "__main__":
    main()
