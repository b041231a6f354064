#!/usr/bin/env python3
# Netlist copy with one pin reconnected

import argparse
import re
import sys

from netlist_sim import project_path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one pin of one instance tied to another net, to show a check failing")
    parser.add_argument("netlist", type=project_path)
    parser.add_argument("output", type=project_path)
    parser.add_argument("--instance", required=True, help="instance name as the netlist writes it, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="new net or constant, for example 1'b1")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()

    # Find the instance, escaped or plain
    name = arguments.instance.lstrip("\\")
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if match is None:
        sys.exit(f"no instance {name} in {arguments.netlist}")
    end = text.index(");", match.end())
    cell = text[match.start():end]

    # Reconnect the pin
    pin = re.compile(r"\." + re.escape(arguments.pin) + r"\((?:[^()]|\\\S+ )*\)")
    if len(pin.findall(cell)) != 1:
        sys.exit(f"instance {name} has no single pin {arguments.pin}")
    changed = pin.sub(lambda found: f".{arguments.pin}({arguments.net})", cell)
    print(f"{name}: {pin.search(cell).group(0)} becomes .{arguments.pin}({arguments.net})")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:match.start()] + changed + text[end:])


if __name__ == "__main__":
    main()
