#!/usr/bin/env python3
"""Writes the ECO revision's design file: design_json.py BASE SOURCE_DIR OUT."""
import json
import sys

base, source, out = sys.argv[1:4]
design = json.load(open(base))


def moved(path):
    return f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") and not path.startswith("model/macros/") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = "eco/config.mk"
json.dump(design, open(out, "w"), indent=2)
print(f"wrote {out}: {len(design['files'])} RTL files from {source}")
