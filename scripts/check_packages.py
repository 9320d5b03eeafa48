#!/usr/bin/env python3
# ============================================================================
# check_packages.py
# Python packages that the build's own scripts import
# ============================================================================

import importlib
import sys

missing = []
for name in sys.argv[1:]:
    try:
        importlib.import_module(name)
    except Exception:
        missing.append(name)

if missing:
    names = " ".join(missing)
    print(f"Python packages missing from {sys.executable}: {names}", file=sys.stderr)
    print(f"Install them with: python3 -m pip install {names}", file=sys.stderr)
    sys.exit(1)
