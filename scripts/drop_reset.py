#!/usr/bin/env python3
"""Turn every synchronous reset branch of one RTL file into dead code, as a bad input for the four-state check."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
changed, count = re.subn(r"if \(!(\w*rst\w*)\)", "if (1'b0 && !\\1)", text)
if count == 0:
    sys.exit(f"{path}: no reset branch found")
open(path, "w").write(changed)
print(f"{path}: {count} reset branches removed")
