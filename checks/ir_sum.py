"""Holds each level's static IR drop on each rail to its share (tile 0.4%,
top 2.6%) and the sum of the two to the specification's 3% per rail. Reads
the report.json of a sign-off run of each level; exits 1 on a miss and on a
report or figure that is missing."""

import json
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: ir_sum.py LIMIT TILE_SHARE TOP_SHARE TILE_REPORT TOP_REPORT")
limit, tile_share, top_share = (float(value) for value in sys.argv[1:4])
shares = (tile_share, top_share)
reports = sys.argv[4:]
if abs(tile_share + top_share - limit) > 1e-9:
    sys.exit("error: shares %.2f%% and %.2f%% do not add up to %.1f%%" % (tile_share, top_share, limit))

drops = {}
for path in reports:
    with open(path) as text:
        report = json.load(text)
    check = report["checks"].get("ir")
    if not check or check.get("status") in (None, "not run", "error"):
        sys.exit("error: %s has no IR drop result" % path)
    for item in check["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        figure = re.match(r"([0-9.]+) %", item["text"])
        if not match or not figure:
            sys.exit("error: %s: unread IR item %r" % (path, item))
        drops.setdefault(match.group(1), []).append(float(figure.group(1)))
    print("%s: %s" % (report.get("name", path), ", ".join(
        "%s %s" % (item["name"], item["text"].split(",")[0]) for item in check["items"])))

misses = 0
for rail in sorted(drops):
    if len(drops[rail]) != 2:
        sys.exit("error: rail %s is not in both reports" % rail)
    for level, drop, share in zip(("tile", "top"), drops[rail], shares):
        verdict = "pass" if drop <= share else "MISS"
        misses += verdict == "MISS"
        print("%s %s: %.2f%% against its share of %.1f%%: %s" % (rail, level, drop, share, verdict))
    total = sum(drops[rail])
    verdict = "pass" if total <= limit else "MISS"
    misses += verdict == "MISS"
    print("%s: %.2f%% + %.2f%% = %.2f%% against at most %.1f%%: %s" % (rail, drops[rail][0], drops[rail][1], total, limit, verdict))
sys.exit(1 if misses else 0)
