#!/usr/bin/env python3
"""Delivered parasitics of one corner from the nominal extraction of the final layout.

usage: spef_views.py EXTRACTED.spef DELIVERED.spef CAPACITANCE_FACTOR

- Extraction is nominal. The sign-off command's slow corner has 1.12 times the nominal
  capacitance, its fast corner 0.88 times and its typical corner 1.00, with resistance
  unchanged; the factor given scales every capacitance, coupling included.
- The nets from each port to its pad cell lie inside the bond pad and the pad cell and carry
  no routed wire; the pad cell's Liberty pin capacitance models them. The extraction of the
  final DEF's database writes no parasitics for them, as the sign-off command's does not,
  while the layout tool's own extraction of its database counts the pad pin's strips as
  1.52 pF more on each. Any such net in the input is left out, so that the timer takes the
  Liberty pin capacitance alone; one that reaches anything other than a pad cell or a bond
  pad stops the script.
"""

import re
import sys

PAD_MASTERS = re.compile(r"^(sg13g2_IOPad\w+|bondpad_70x70)$")


def scaled(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    if not 0.5 < factor < 1.5:
        sys.exit("capacitance factor %g out of range" % factor)

    dropped = 0
    kept = 0
    with open(source) as lines, open(target, "w") as out:
        block = None
        section = None
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if block is None:
                if fields[:1] == ["*D_NET"]:
                    if len(fields) != 3:
                        sys.exit("%s:%d: unparsed net header: %s" % (source, number, line.rstrip()))
                    block = [line]
                    section = None
                    port = False
                    masters = []
                else:
                    out.write(line)
                continue
            if fields[:1] == ["*END"]:
                block.append(line)
                if port:
                    outside = [m for m in masters if not PAD_MASTERS.match(m)]
                    if outside:
                        sys.exit("%s: a port net ending at line %d reaches %s" % (source, number, ", ".join(outside)))
                    dropped += 1
                else:
                    kept += 1
                    header = block[0].split()
                    block[0] = "%s %s %s\n" % (header[0], header[1], scaled(header[2], factor))
                    out.writelines(block)
                block = None
                continue
            if fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = fields[0]
                block.append(line)
                continue
            if section == "*CONN" and fields:
                if fields[0] == "*P":
                    port = True
                elif fields[0] == "*I":
                    if "*D" not in fields or fields.index("*D") + 1 >= len(fields):
                        sys.exit("%s:%d: unparsed connection: %s" % (source, number, line.rstrip()))
                    masters.append(fields[fields.index("*D") + 1])
                else:
                    sys.exit("%s:%d: unparsed connection: %s" % (source, number, line.rstrip()))
            elif section == "*CAP" and fields:
                if len(fields) == 3:
                    fields[2] = scaled(fields[2], factor)
                elif len(fields) == 4:
                    fields[3] = scaled(fields[3], factor)
                else:
                    sys.exit("%s:%d: unparsed capacitance: %s" % (source, number, line.rstrip()))
                line = " ".join(fields) + "\n"
            block.append(line)
        if block is not None:
            sys.exit("%s: the last net has no *END" % source)
    if kept == 0:
        sys.exit("%s: no net" % source)
    print("SPEF %s: %d nets, capacitance x %g; %d port nets to pads left to the pads' Liberty models"
          % (target, kept, factor, dropped))


if __name__ == "__main__":
    main()
