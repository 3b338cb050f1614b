#!/usr/bin/env python3
# ============================================================================
# rtl_files.py
# Prints a file list from design.json as absolute paths
# ============================================================================

import json
import os
import sys

design_path = os.path.abspath(sys.argv[1])
key = sys.argv[2]
root = os.path.dirname(design_path)

with open(design_path) as design_file:
    design = json.load(design_file)

print(" ".join(os.path.join(root, name) for name in design.get(key, [])))
