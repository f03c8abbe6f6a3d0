#!/usr/bin/env python3
"""Count the markers of the antenna report; fail on any, and on a report that lacks a rule.

Usage: count_markers.py REPORT.lyrdb
"""
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
         + [f"Ant.{r}_{v}" for v in VIAS for r in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA FAIL: report not read: {error}")
        return 1
    categories = root.find("categories")
    if categories is None:
        print("ANTENNA FAIL: the report has no rules")
        return 1
    names = {category.findtext("name") for category in categories.iter("category")}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        print(f"ANTENNA FAIL: the report lacks {len(missing)} rules: {' '.join(missing)}")
        return 1
    counts = {}
    items = root.find("items")
    for item in ([] if items is None else items.iter("item")):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    for rule in RULES:
        print(f"  {rule:16s} {counts.get(rule, 0)}")
    unknown = sorted(set(counts) - set(RULES))
    for category in unknown:
        print(f"  {category:16s} {counts[category]} (rule not in the list)")
    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL: {total} markers")
        return 1
    print(f"ANTENNA PASS: 0 markers in {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
