#!/usr/bin/env python3
# a flat netlist from standard input to standard output, with the named output ports turned into wires

import re
import sys


def main():
    ports = sys.argv[1:]
    text = sys.stdin.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
