#!/usr/bin/env python3
# ============================================================================
# signoff_read.py : did a sign-off run read these files
# ============================================================================

import hashlib
import json
import sys

# Exit 0 when the sign-off report lists every file given with its current
# content, and 1 otherwise (a missing report or file included).
try:
    with open(sys.argv[1]) as handle:
        inputs = json.load(handle)["inputs"]
    for path in sys.argv[2:]:
        with open(path, "rb") as handle:
            if inputs.get(path) != hashlib.sha256(handle.read()).hexdigest():
                sys.exit(1)
except (OSError, ValueError, KeyError, IndexError):
    sys.exit(1)
