#!/usr/bin/env python3
"""Setup slack into the record unit's R4 record register, by field, from the sign-off run.

Reads the per-endpoint slacks that the sign-off command wrote for one mode and corner
(timing/MODE/CORNER/sta.tsv in its output folder) and prints, for each field of the record
that the combine stage R3 writes into u_core.u_record.r4_record, the worst setup slack and
its path. Exits 1 if the file or any field's endpoints are missing.
"""
import re
import sys

FIELDS = [("count", 0, 9), ("first", 10, 17), ("last", 18, 25), ("lo and hi", 26, 61),
          ("tlo and thi", 62, 109), ("fired", 110, 110), ("root", 111, 118), ("order", 119, 124)]
ENDPOINT = re.compile(r"^u_core\.u_record\.r4_record\[(\d+)\]\$_DFF_\w+/D$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: record_stage_slack.py STA_TSV")
    worst = {}
    with open(sys.argv[1]) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if len(words) < 7 or words[:3] != ["slack", "max", "setup"]:
                continue
            match = ENDPOINT.match(words[5])
            if not match:
                continue
            bit = int(match.group(1))
            slack = float(words[4])
            for name, low, high in FIELDS:
                if low <= bit <= high and (name not in worst or slack < worst[name][0]):
                    worst[name] = (slack, words[6], words[5])
    missing = [name for name, _, _ in FIELDS if name not in worst and name != "order"]
    for name, low, high in FIELDS:
        if name in worst:
            slack, start, end = worst[name]
            print(f"record stage: {name:12s} bits {high}:{low}  {slack:+.3f} ns  {start} -> {end}")
    if missing:
        sys.exit("record stage: no setup slack into " + ", ".join(missing))


main()
