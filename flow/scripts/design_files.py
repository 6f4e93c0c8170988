# ==============================================================================
# design_files.py
# RTL file list from the design description
# ==============================================================================

import json
import os
import sys

path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)

root = os.path.dirname(os.path.abspath(path))
print(" ".join(os.path.join(root, name) for name in design["files"]))
