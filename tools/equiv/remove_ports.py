#!/usr/bin/env python3
# Netlist port removal

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn each removed output into a plain wire
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s[^;]*\b{port};)", r"\1wire\2", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"remove_ports: no output {port} in {source}")
    open(target, "w").write(text)
    print(f"remove_ports: {', '.join(ports)} removed from {target}")


main()
