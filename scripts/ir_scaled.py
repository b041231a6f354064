#!/usr/bin/env python3
# Static IR drop at another clock period

import argparse
import json
import tomllib

from netlist_sim import CheckError, main_guard, say


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise CheckError(f"the report holds no figure {name}")
    return float(value)


def check(arguments):
    # Read the measured figures, the run's period and the limit
    with open(arguments.report) as file:
        report = json.load(file)
    with open(arguments.limits, "rb") as file:
        limit = tomllib.load(file)["limits"]["ir_drop_pct"]
    period = figure(report, "period_ns")
    power = figure(report, "power_mw")
    leakage = figure(report, "leakage_power_mw")
    drop = figure(report, "ir_drop_pct")
    say(f"measured at {period} ns: power {power:.2f} mW ({leakage:.3f} mW leakage), "
        f"drop {drop:.4f}% ({arguments.report})")

    # Scale the switched power with the clock rate, and the drop with the current
    ratio = period / arguments.to_ns
    scaled_power = leakage + (power - leakage) * ratio
    scaled_drop = drop * scaled_power / power
    say(f"scaled to {arguments.to_ns} ns (rate x{ratio:.4f}): power {scaled_power:.2f} mW, drop {scaled_drop:.4f}%")
    return scaled_drop <= limit, f"{scaled_drop:.4f}% against the limit of {limit}% ({arguments.limits})"


def main():
    parser = argparse.ArgumentParser(description="Scale a sign-off run's power and static IR drop from its clock "
                                                 "period to another, and hold the drop to a limits file")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run that measured the drop")
    parser.add_argument("--to-ns", type=float, required=True, help="core period to scale to")
    parser.add_argument("--limits", required=True, help="limits file whose ir_drop_pct bounds the scaled drop")
    arguments = parser.parse_args()
    main_guard("ir scaled", lambda: check(arguments))


if __name__ == "__main__":
    main()
