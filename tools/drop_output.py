#!/usr/bin/env python3
"""Equivalence check input: a netlist copy without one output port."""

import re
import sys


def drop_output(text, top, port):
    module = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"no module {top}")
    ports = [name.strip() for name in module.group(1).split(",")]
    if port not in ports:
        sys.exit(f"no port {port} on {top}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:module.start(1)] + kept + text[module.end(1):]

    # The port's net stays as a wire, so its drivers and readers are untouched
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def main():
    source, target, top, port = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_output(text, top, port))
    print(f"dropped output {port} of {top}: {target}")


if __name__ == "__main__":
    main()
