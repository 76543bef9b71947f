#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top made into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", head.end())

    ports = [port.strip() for port in head.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(ports) - len(kept) != len(args.port):
        sys.exit(f"drop_ports: {args.netlist} lacks some of {' '.join(args.port)}")

    body = text[head.end():body_end]
    for port in args.port:
        declared = re.compile(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        found = declared.findall(body)
        if len(found) != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
        # A netlist may declare the port's net as a wire as well
        if re.search(r"\bwire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body):
            body = declared.sub("", body)
        else:
            body = declared.sub(lambda match: f"wire {match.group(1) or ''}{port};", body)

    sys.stdout.write(text[:head.start(1)] + ", ".join(kept) + text[head.end(1):head.end()] + body + text[body_end:])


if __name__ == "__main__":
    main()
