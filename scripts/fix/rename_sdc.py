#!/usr/bin/env python3
# =============================================================================
# rename_sdc.py : registers renamed by a change list, in a written SDC
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the change list's report")
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

renames = re.findall(r"^  renamed (\S+) to (\S+)$", open(args.report).read(), re.M)
text = open(args.sdc).read()
count = 0
for old, new in renames:
    pattern = re.compile(r"(?<![\w.$\[\]])" + re.escape(old) + r"(?=/)")
    text, found = pattern.subn(new.replace("\\", "\\\\"), text)
    count += found
open(args.out, "w").write(text)
print(f"rename_sdc.py: {len(renames)} registers renamed, {count} references changed")
if renames and count == 0:
    sys.exit("rename_sdc.py: no reference to a renamed register")
