#!/usr/bin/env python3
"""Setup margin of a sign-off run against the specification's budget"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--min", type=float, required=True, help="least setup slack in ns")
    args = parser.parse_args()
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"setup margin: FAIL cannot read {args.report}: {error}")
    slack = figures.get("setup_slack_ns")
    if not isinstance(slack, (int, float)):
        sys.exit(f"setup margin: FAIL {args.report} gives no setup_slack_ns")
    verdict = "PASS" if slack >= args.min else "FAIL"
    print(f"setup margin: worst setup slack {slack:.4f} ns against at least {args.min:.3f} ns: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
