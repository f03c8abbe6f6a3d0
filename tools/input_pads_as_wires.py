# Input pads as wires, in a netlist copy for the equivalence check
import re
import sys

# eqcheck takes pad cells for black boxes, which would stop a constant on scan_en or test_mode
# at its pad. Each sg13g2_IOPadIn becomes an assign from its pad pin to its p2c pin.
pad = re.compile(r"^\s*sg13g2_IOPadIn\s+(\S+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(pad|p2c)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

text = open(sys.argv[1]).read()


def as_wire(match):
    pins = dict(pin.findall(match.group(2)))
    return f"  assign {pins['p2c']} = {pins['pad']};"


text, count = pad.subn(as_wire, text)
if count == 0:
    sys.exit(f"{sys.argv[1]}: no input pads")
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[2]}: {count} input pads as wires")
