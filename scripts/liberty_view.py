#!/usr/bin/env python3
# corrects a model from write_timing_model: die area, supplies as pg_pin groups, a first-line note
# usage: liberty_view.py --area UM2 --power VDD --ground VSS --note TEXT SOURCE TARGET
import argparse
import re
import sys


def fail(message):
    sys.exit(f"liberty_view.py: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--area", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--ground", required=True)
parser.add_argument("--note", required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
power = [name for name in args.power.split(",") if name]
ground = [name for name in args.ground.split(",") if name]
if not power or not ground:
    fail("the database has no power or no ground port")

with open(args.source) as source:
    text = source.read()

voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
if not voltage:
    fail("no nom_voltage in the library header")

# the tool leaves out the semicolon after the area
text, count = re.subn(r"^(\s*)area\s*:\s*[0-9.]+\s*;?[ \t]*$", rf"\g<1>area : {args.area};", text, flags=re.M)
if count != 1:
    fail(f"expected one area attribute, found {count}")

# supplies leave the signal pins
for name in power + ground:
    text, count = re.subn(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{[^{{}}]*\}}[ \t]*\n', "", text, flags=re.M)
    if count != 1:
        fail(f"expected one pin group {name}, found {count}")

# voltage map after the nominal conditions, pg pins after the area
supplies = [(name, voltage.group(1)) for name in power] + [(name, "0.0") for name in ground]
voltage_map = "".join(f"  voltage_map ({name}, {value});\n" for name, value in supplies)
text = text[: voltage.end()] + "\n" + voltage_map.rstrip("\n") + text[voltage.end() :]
pg_pins = "".join(
    f"    pg_pin ({name}) {{\n      voltage_name : {name};\n      pg_type : primary_{kind};\n    }}\n"
    for kind, names in (("power", power), ("ground", ground))
    for name in names
)
text = re.sub(r"^(\s*area : [0-9.]+;\n)", lambda match: match.group(1) + pg_pins, text, count=1, flags=re.M)

with open(args.target, "w") as target:
    target.write(f"/* {args.note} */\n")
    target.write(text)
