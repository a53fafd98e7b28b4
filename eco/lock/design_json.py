"""Writes the patched design.json with every path under the copy's folder, for sign-off from the
project's root: python3 eco/lock/design_json.py COPY/design.json PREFIX"""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def under(path):
    return f"{prefix}/{path}"


design["files"] = [under(path) for path in design["files"]]
design["inc"] = [under(path) for path in design["inc"]]
design["spec"] = under(design["spec"])
design["model"] = under(design["model"])
bench = design["bench"]
bench["files"] = [under(path) for path in bench["files"]]
bench["inc"] = [under(path) for path in bench["inc"]]
bench["data"] = [under(path) for path in bench["data"]]
# the bench opens its cases under this folder
bench["defines"] = {"CASE_DIR": f'"{under("tests/cases")}/"'}
json.dump(design, sys.stdout, indent=2)
print()
