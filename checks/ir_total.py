"""Static IR drop across the levels: the partition's drop and the top's drop
to the partition's supply pins add, and each rail must stay within 3% of the
supply in total and within each level's share."""

import argparse
import json
import re
import sys

DROP_ITEM = re.compile(r"^drop/(?P<rail>\S+)$")
DROP_TEXT = re.compile(r"^(?P<percent>[0-9.]+) %")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        raise ValueError(f"{path}: the report has no ir check; run the whole sign-off first")
    items = check["items"]
    drops = {}
    for item in items:
        name = DROP_ITEM.match(item["name"])
        if not name:
            continue
        text = DROP_TEXT.match(item["text"])
        if not text:
            raise ValueError(f"{path}: unparsed drop item {item['name']}: {item['text']}")
        drops[name.group("rail")] = float(text.group("percent"))
    if not drops:
        raise ValueError(f"{path}: no drop items in the ir check")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--share", type=float, default=1.5, help="each level's share, percent")
    parser.add_argument("--limit", type=float, default=3.0, help="the total, percent")
    args = parser.parse_args()

    try:
        partition = rail_drops(args.partition)
        top = rail_drops(args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"read {args.partition} and {args.top}")

    failed = 0
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            print(f"FAIL {rail}: drop given for one level only")
            failed += 1
            continue
        total = partition[rail] + top[rail]
        verdict = "PASS"
        if partition[rail] > args.share or top[rail] > args.share or total > args.limit:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict} {rail}: partition {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
              f"(shares {args.share}%, total {args.limit}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
