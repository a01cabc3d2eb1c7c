import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the ECO's split fan-out into the except list of [frozen].")
parser.add_argument("fanout")
parser.add_argument("config")
parser.add_argument("--check", action="store_true", help="fail if the list differs, and write nothing")
args = parser.parse_args()

names = [line.strip() for line in open(args.fanout) if line.strip()]
if not names:
    sys.exit(f"eco_frozen_list: {args.fanout} is empty")
text = open(args.config).read()
match = re.search(r"^\[frozen\]\n(?:.*\n)*?except = \[\n((?:  \".*\",\n)*)\]\n", text, re.M)
if not match:
    sys.exit(f"eco_frozen_list: no except list under [frozen] in {args.config}")
body = "".join(f'  "{name}",\n' for name in names)
if match.group(1) == body:
    print(f"PASS eco-frozen-list: the except list holds the {len(names)} names of {args.fanout}")
    sys.exit(0)
if args.check:
    sys.exit(f"FAIL eco_frozen_list: the except list of {args.config} differs from {args.fanout}; run make eco-frozen-list")
text = text[:match.start(1)] + body + text[match.end(1):]
open(args.config, "w").write(text)
print(f"frozen except list rewritten with the {len(names)} names of {args.fanout}")
