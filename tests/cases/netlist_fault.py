#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Write a copy of a netlist with one planted fault, for the scan shift and reset checks.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fault", required=True, choices=["skip-flop", "scan-enable-low", "no-reset"],
                    help="skip-flop: one scan flop's SI takes its predecessor's SI, so the chain bypasses it; "
                         "scan-enable-low: one scan flop's SE is tied low; "
                         "no-reset: the flop behind PORT holds its own value and never resets")
parser.add_argument("--flop", type=int, default=1000, help="index of the scan flop, in netlist order")
parser.add_argument("--port", default="rsp_valid", help="output port for no-reset")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
instances = []
for match in instance_pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    instances.append((match, pins))
scan_flops = [(match, pins) for match, pins in instances if re.match(r"SDFHx\d", match.group(1))]
drivers = {}
for match, pins in instances:
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)


def replace_pin(match, pin, net):
    body = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


if arguments.fault == "skip-flop":
    candidates = [(match, pins) for match, pins in scan_flops
                  if pins.get("SI") in drivers and drivers[pins["SI"]][0].group(1).startswith("SDFH")]
    match, pins = candidates[arguments.flop % len(candidates)]
    previous = drivers[pins["SI"]]
    text = replace_pin(match, "SI", previous[1]["SI"])
    print(f"{match.group(2)} now shifts from {previous[1]['SI']}, bypassing {previous[0].group(2)}")
elif arguments.fault == "scan-enable-low":
    match, pins = scan_flops[arguments.flop % len(scan_flops)]
    text = replace_pin(match, "SE", "1'b0")
    print(f"{match.group(2)} has SE tied low")
else:
    net = arguments.port
    while net in drivers and not drivers[net][0].group(1).startswith("SDFH"):
        net = drivers[net][1].get("A")
    if net not in drivers:
        sys.exit(f"no flop found behind {arguments.port}")
    match, pins = drivers[net]
    hold = "planted_hold_" + re.sub(r"\W", "_", arguments.port)
    text = replace_pin(match, "D", hold)
    text = re.sub(r"^ wire ", f" wire {hold};\n wire ", text, count=1, flags=re.M)
    text = re.sub(r"^endmodule", f" INVx1_ASAP7_75t_R {hold}_inverter (.A({net}),\n    .Y({hold}));\nendmodule",
                  text, count=1, flags=re.M)
    print(f"{match.group(2)}, behind {arguments.port}, holds its own value and never resets")

with open(arguments.out, "w") as out:
    out.write(text)
