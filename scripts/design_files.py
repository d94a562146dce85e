#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Prints a file list from a design JSON file
# ============================================================================

import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2]
node = design
for part in key.split("."):
    node = node[part]
print(" ".join(node))
