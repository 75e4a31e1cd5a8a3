#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="write the frozen table's except list from the ECO stage's reports")
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--moved", required=True)
    args = parser.parse_args()
    names = []
    for path in (args.removed, args.moved):
        if not Path(path).exists():
            sys.exit(f"FAIL: missing {path}")
        names += [line.strip() for line in open(path) if line.strip()]
    if not names:
        sys.exit("FAIL: the ECO stage reports no removed or moved cell")
    text = Path(args.config).read_text()
    # the sign-off prints names without the database's escapes, and takes the entries as patterns, so brackets of
    # bus bits stand in classes of their own
    patterns = [re.sub(r"[\[\]]", lambda match: f"[{match.group()}]", name.replace("\\", "")) for name in names]
    listing = "except = [\n" + "".join(f'  "{pattern}",\n' for pattern in patterns) + "]"
    updated, count = re.subn(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]", lambda match: listing, text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: {args.config} has no single except list in the form this script writes")
    Path(args.config).write_text(updated)
    print(f"{args.config}: except lists {len(names)} cells")


if __name__ == "__main__":
    sys.exit(main())
